ENABLE cleared by a core reset
==============================

After this change, CTRL.ENABLE is cleared at the ``fabric_clk`` edge after STATUS.CORE_RESET rises,
so a core reset also disarms the unit until software writes ENABLE again. Without it, ENABLE stays 1
across a core reset, and the core starts CUs on whatever the host offers as soon as the reset ends,
before software has seen the reset and restored its descriptors. The change is small and lies in the
fabric domain, whose logic spreads from the lane 1 channel to the east strip, and every east strip
cluster and a few clusters of the lane 1 channel and middle row hold fabric spare flops. On both
release 1.3 layouts the mapper takes an east strip flop. It uses a spare flop whose synchronous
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

Sign-off
--------

The change is built on the release 1.3 layouts at commit 31c20d6 with ``make eco-metal ECO=enable_clear``
(``PRODUCT=l8`` for the derivative).
``illite_gpm.toml`` and ``illite_gpm_l8.toml`` judge the change on each product at 709 ps, and
``illite_gpm_1500.toml`` judges the 16-lane change at the 1.5 GHz grade (667 ps), with the same
frozen table and goals.

Results
-------

The spares used, the nets rerouted, the frozen check and the slack and insertion delay before and
after, on the layouts of release 1.2, are in the run record ``runs/43_metal_changes.rst``.
On the layouts of release 1.3 the change's whole sign-off runs at both grades and on the
derivative are records 63 to 65 in ``runs/48_speed_grade.rst``.
