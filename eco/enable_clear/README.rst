ENABLE cleared by a core reset
==============================

After this change, CTRL.ENABLE is cleared at the ``fabric_clk`` edge after STATUS.CORE_RESET rises,
so a core reset also disarms the unit until software writes ENABLE again. Without it, ENABLE stays 1
across a core reset, and the core starts CUs on whatever the host offers as soon as the reset ends,
before software has seen the reset and restored its descriptors. The change is small and lies in the
fabric domain, where the east strip holds fabric spare flops. It uses a spare flop whose synchronous
reset is made of spare gates, two kinds of spare gate and a composed AND, so it qualifies the
metal-only stage for logic changes.

RTL
---

``gpm_ahb_slave`` gets one register, ``core_reset_previous``, which holds ``core_reset`` of the
previous fabric cycle and is set while ``rst_n`` (the synchronized fabric reset) is low. The next state
of ``enable`` gains the term ``& ~(core_reset & ~core_reset_previous)``. A write of CTRL in the cycle
of the rising edge is lost, and a write while CORE_RESET stays 1 is kept. Because the register is set
during the fabric reset, a core reset that is already under way when the fabric reset ends clears
nothing, and ENABLE is 0 after a fabric reset in any case.

Interface text
--------------

The change adds these sentences to the specification.

In the register table, for CTRL.ENABLE:

    Cleared by a fabric reset, and at the first ``fabric_clk`` edge at which STATUS.CORE_RESET is 1
    after being 0. A write of CTRL in that cycle is lost. A write while STATUS.CORE_RESET stays 1 is
    kept.

In Resets, after "The fabric side sees it through the CORE_RESET synchronizer":

    and clears CTRL.ENABLE at the next fabric edge. Software writes ENABLE again to resume, once the
    core reset has ended and the descriptors are offered again. A core reset that is already under way
    when a fabric reset ends leaves ENABLE as the fabric reset left it.

Recipe
------

``recipe.txt`` maps the new logic onto existing registers. CORE_RESET is the complement output of
the synchronizer's second stage, and ``rst_n`` that of the fabric reset synchronizer's second stage::

    previous_d = nand2(u_fabric_reset_sync.u_stage2.qn, u_config.u_core_reset_sync.stage2.q)
    core_reset_previous = flop(fabric_clk, previous_d)
    rise_n = nand2(u_config.u_core_reset_sync.stage2.qn, core_reset_previous.qn)
    u_config.u_slave.enable.d = and2(u_config.u_slave.enable.d, rise_n)

The synchronizer stage has only a complement output, so ``.q`` takes an INV spare. The flop's
data is ``~rst_n | core_reset``, which sets it during the fabric reset, and its QN output is the
complement of ``core_reset_previous``, which the NAND2 of ``rise_n`` reads directly. The AND2 is
composed from a NAND2 and an INV. The change takes three NAND2, two INV and one SDFHx1.

Bench
-----

The bench patch adds a directed test to the resets run and adjusts the one sequence that relied on
ENABLE surviving a core reset:

* In the core resets in traffic, CTRL must read 0 after each core reset, and ENABLE is then written
  again so that the batch offered during the reset is processed.
* ``enable_across_core_reset`` writes ENABLE 1, holds a core reset for 80 extra core cycles, checks
  from the fabric side that CTRL reads 0 once CORE_RESET is seen, writes ENABLE 1 during the reset,
  and checks that CTRL still reads 1 after the reset.

On the unpatched RTL the patched bench fails the resets run with 65 errors, all of them CTRL reads of
1 where 0 is expected. On the patched RTL all eleven runs pass.

Results
-------

Both products were built from release layouts whose DEF did not change during the runs. Every spare
is the nearest free one of its kind to the cells around its gate. On the 16-lane layout the slave's
logic lies in the lane 1 channel, so the gates come from lane 1 clusters and only the flop from the
east strip.

.. list-table::
   :header-rows: 1

   * - gate
     - 16 lanes
     - 8 lanes
   * - INV of the synchronizer's stage2
     - ``spare_lane1_12_inv_1``
     - ``spare_middle5_00_inv_1``
   * - NAND2 of ``previous_d``
     - ``spare_lane1_12_nand2_1``
     - ``spare_middle5_00_nand2_1``
   * - SDFHx1 of ``core_reset_previous``
     - ``spare_east_06_flop_fabric``
     - ``spare_east_04_flop_fabric``
   * - its clock leaf
     - ``clknet_leaf_7_fabric_clk``
     - ``clknet_leaf_7_fabric_clk``
   * - NAND2 of ``rise_n``
     - ``spare_lane1_12_nand2_0``
     - ``spare_east_04_nand2_0``
   * - NAND2 and INV of ENABLE's next state
     - ``spare_lane1_05_nand2_1``, ``spare_lane1_05_inv_0``
     - ``spare_east_04_nand2_1``, ``spare_east_04_inv_0``

The nets routed again are the six new nets, the three existing nets that the gates read or feed
(CORE_RESET, ``rst_n`` and the old next state of ENABLE), the clock leaf and the tie net of each
cluster used. That gives 13 nets on the 16-lane layout, with three clusters, and 12 on the eight-lane
one, with two. These counts are the goals of the two sign-off configurations.

.. list-table::
   :header-rows: 1

   * - check
     - 16 lanes
     - 8 lanes
   * - bench (patched RTL and bench)
     - 15 of 15 items
     - 15 of 15 items
   * - equiv
     - 18,744 registers proved
     - 14,801 registers proved
   * - frozen (base layers, ports, pins, pin order, outline)
     - 0 changes
     - 0 changes
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - routing
     - 6 of 6 items
     - 6 of 6 items

Slack in ps, the release layout with its own parasitics against the change with a fresh extraction.
The worst paths through the touched nets end at ENABLE's D pin or the AHB read data.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 lanes, before
     - 16 lanes, after
     - 8 lanes, before
     - 8 lanes, after
   * - worst setup at SS
     - 15.7
     - 15.7
     - 24.4
     - 24.4
   * - worst hold at FF
     - 4.5
     - 4.5
     - 7.6
     - 7.6
   * - setup through touched nets at SS
     - 792.9
     - 773.3
     - 889.7
     - 819.3
   * - hold through touched nets at FF
     - 40.7
     - 49.6
     - 39.3
     - 52.1
