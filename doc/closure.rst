Timing closure record
=====================

``illite_gpm`` closes at 709 ps on the approved ASAP7 cell list with the layout of run 23. Its
whole sign-off run, record 24, gives SIGNOFF PASS in both modes at SS, TT and FF, and the release
run on the same layout, record 25, gives SIGNOFF PASS with the release bars. This record gives the
outline against the locked goal, the evidence that the committed tree rebuilds the layout, what
limits the slack, and how the SRAM clocks were brought to their lead. Slacks are in ps, at SS for
setup and at FF for hold, with 5% OCV and 10% on the typical-only SRAM views, from record 24.

Outline
-------

The specification's limits carry the outline that 62% starting utilization gave at RTL freeze as a
goal: a die of at most 70,100 um2. Layout run 23 has a die of 368.496 x 190.080 um (70,044 um2),
and the goals check of record 24 passes on it. The starting utilization is 62.0% and the aspect
ratio 1.94 (``make check-floorplan``).

Rebuild
-------

Layout run 17 was rebuilt from a fresh clone into an empty build folder by one ``make signoff``
(record 20). Its DEF, netlist and scan chains equal those of the working build, its GDS holds the
same 287 cells, and every figure of its sign-off run equals record 19, so the record check passed
with all 17 figures. The rebuild took nothing from the working build folder, and the thread and
core counts are pinned (8 for synthesis, layout and sign-off). Layout run 23 was built the same way
from the commit that changed the SRAM clock taps, and its stage figures equal those of the trial
run 22, which ran at 6 threads in a scratch folder.

Worst paths
-----------

``make paths`` timed the sign-off run of record 24 again with its own libraries, parasitics and
constraints, and grouped the paths by class. Its worst slacks equal the sign-off run's. The full
tables are in ``doc/worst_paths.rst``.

.. list-table:: Worst slack by class among the 40 worst endpoints of each path group (record 24)
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - lane internal
     - +21.2
     - +8.6
   * - rank internal
     - +26.4
     - +8.3
   * - template read to lane
     - not among the worst (SRAM read paths below)
     - +9.7
   * - ``recon_`` ports
     - +27.1
     - not among the worst
   * - ``desc_`` ports
     - +32.2
     - not among the worst
   * - ``ahb_`` ports
     - +569.5
     - +17.5
   * - crossings
     - +387.0
     - not among the worst
   * - other
     - +321.4
     - +10.3

The ten worst setup paths are six lane paths and three rank paths, all inside one unit, and one
port path. Each lane path runs from a blend register through the cost adder tree into
``tree_sum`` or ``blend_sum``, and spends 98 to 99% of its 620 to 640 ps in cells. The worst one,
from the sign-off report:

.. code-block:: text

   Startpoint: u_lane_field.g_lane[4].u_lane.g_sample[5].u_blend.magnitude[2]$_DFF_P_
   Endpoint: u_lane_field.g_lane[4].u_lane.tree_sum[8]$_DFF_P_
        0.2593 ^ .../magnitude[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.3720 ^ .../magnitude[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.4698 v _109165_/SN (FAx1_ASAP7_75t_L)
        0.5971 v _128012_/SN (FAx1_ASAP7_75t_L)
        0.6983 v _128013_/SN (FAx1_ASAP7_75t_L)
        0.8853 ^ .../tree_sum[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.9387 ^ .../tree_sum[8]$_DFF_P_/CLK
       -0.0347   library setup time
        0.0212   slack (MET)

Its launch register is clocked 259 ps after the edge and its capture register 230 ps, so the path
loses 30 ps to skew across the lane's gated branch, and four LVT full-adder stages take 330 ps of it.

The 40 worst hold endpoints of ``core_clk`` at FF are all scan inputs (``SI``), from +8.3 to
+10.8 ps: a flop's inverted output feeds the next flop of its chain directly, and the hold check
of the scan input is timed in the functional mode too. The worst functional data input lies below
those 40, with more than +10.8 ps. From the sign-off report:

.. code-block:: text

   Startpoint: u_rank.u_sort.g_stage[0].key[366]$_DFF_P_
   Endpoint: u_rank.u_sort.g_stage[0].key[362]$_DFF_P_
        0.1562 ^ .../key[366]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.1872 v .../key[362]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        0.1840 ^ .../key[362]$_DFF_P_/CLK
        0.0064   library hold time
        0.0083   slack (MET)

SRAM paths
----------

.. list-table:: Worst slack into and out of each SRAM class (record 24)
   :header-rows: 1

   * - class
     - pins
     - setup at SS
     - hold at FF
   * - template read
     - ``rd_out``
     - +144.4 (``u_ram_p0_b0_a0``)
     - +140.7
   * - template read and write
     - ``addr_in``, ``ce_in``
     - +53.2
     - +49.1
   * - template write
     - ``wd_in``, ``we_in``
     - +81.8
     - +44.3
   * - weight read
     - ``rd_out``
     - +187.1
     - +120.6
   * - weight read and write
     - ``addr_in``, ``ce_in``
     - +121.3
     - +51.4
   * - weight write
     - ``wd_in``, ``we_in``
     - +144.5
     - +24.2 (lane 14)

Every SRAM path keeps at least 32 ps more setup slack than the block's worst path and 16 ps more
hold slack. These figures rest on the typical-only SRAM timing views with a 10% derate, so they are
estimates.

What moves each class next
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - class
     - next step and its size
   * - lane internal
     - Cells first. The adder tree is built of LVT and RVT full adders, and SLVT is used in 23.6% of
       the logic instances against a limit of 28%, so moving the ``FAx1`` cells of the worst lane
       paths to SLVT would gain about 40 ps on them (an estimate, not tried). Clock skew next: the 30 ps that the
       worst path loses between two leaves of one gated branch could be taken back by a delayed
       capture leaf, as far as the lane's hold paths (+8.6 ps at FF) allow. Placement can give
       little, since wire is 1 to 3% of these paths. Retiming one adder level in the RTL would
       gain most (about 100 ps) but needs an RTL change, and the RTL is frozen.
   * - rank internal
     - Cells. Each compare-exchange stage holds two layers of 23-bit comparison and selection at
       600 ps. The same Vt move would gain about 30 ps (an estimate, not tried).
   * - ports
     - The path from ``recon_last`` (+27.1) spends 99% of its 276 ps from the pin in cells, so
       placement gains little there, and a faster cell or a Vt move on it would gain 10 to 20 ps
       (an estimate, not tried). The descriptor inputs keep +32.2.
   * - hold
     - Hold buffers on the scan connections alone would raise the worst hold from +8.3 ps to that
       of the functional paths, more than +10.8 ps, at the cost of one buffer for each scan
       connection below that figure.
   * - SRAM paths
     - Nothing is needed. The template read of ``u_ram_p0_b0_a0`` (+144.4) is the least, and its
       lead could still grow by about 20 ps (see below).
   * - crossings, AHB-Lite
     - Nothing is needed. Both keep more than 380 ps.

SRAM clock lead
---------------

The SRAMs are clocked ahead of the mean register arrival, because their read data paths are the
longest through the lane field. The clock tree stage aims at a lead of 60 ps. In layout run 17,
three north-row template SRAMs and lane 8's weight SRAM led by only 2 to 21 ps, because no early
tree net lay within the 120 um that the tap search covered. The read path of ``u_ram_p0_b0_a0``
then kept less margin (+162.4 ps) than the worst of the other 24 (+183.7 ps), so the short lead
could not stand as a rule. The clock tree stage was changed instead (record 21): an SRAM that ends
more than 10 ps from its goal tries tree nets out to 220 um through a ``BUFx16f`` tap.

.. list-table:: SRAM clock lead before the mean register arrival at SS, extracted
   :header-rows: 1

   * - SRAM
     - run 17 (record 19)
     - run 23 (record 24)
   * - ``u_store.u_ram_p0_b0_a0``
     - 1.9
     - 39.9
   * - ``u_store.u_ram_p0_b1_a0``
     - 17.6
     - 48.9
   * - ``u_store.u_ram_p1_b0_a0``
     - 20.5
     - 56.3
   * - lane 8 weight SRAM
     - 20.9
     - 55.2
   * - the other 24
     - 45 to 66
     - 44.7 to 61.9

Three of the four now lie within the spread of the other 24. ``u_ram_p0_b0_a0`` still leads by
only 40 ps, because the nearest early tree net is 170 um from its clock pin. Its read path keeps
+144.4 ps of setup slack, the least of the 28 SRAMs and 123 ps more than the block's worst path,
and the read paths of the other 27 keep +153.9 ps or more. Its lead stays listed in the README.
