Speed grade at 1.5 GHz, layout runs 48 to 53
============================================

Release 1.3 closes one new layout of the 16-lane block at a ``core_clk`` period of 667 ps and signs
it off twice, as ``illite_gpm`` at 709 ps and as the 1.5 GHz grade ``illite_gpm_1500`` at 667 ps.
The eight-lane derivative is rebuilt from the same RTL at 709 ps. Both products take the REVISION
base number 1, so INFO.REVISION reads 0x10.

Release 1.2 at 667 ps (run 48)
------------------------------

Run 48 is no new layout: it is the release 1.2 layout (run 39) timed at 667 ps on its sign-off
parasitics, by a sign-off slack run of the ``illite_gpm_1500`` configuration. It missed by 20.8 ps at
SS. ``make endpoints`` then listed every ``core_clk`` setup endpoint below +42 ps at 667 ps on the
same timing session, 5,020 of them and 43 below zero:

.. code-block:: text

   class            endpoints  below 0  worst ps  worst path
   lane blend             674       14      -8.2  u_broadcast.b_delta[154] -> g_lane[14]...u_blend.blend_sum[18]
   lane cost tree         108       18     -20.8  g_lane[11]...u_blend.magnitude[6] -> g_lane[11].u_lane.tree_sum[10]
   lane, other            262        0      11.8  g_lane[5].u_lane.tree_sum[1] -> g_lane[5].u_lane.accumulator[16]
   rank                  3771        9      -4.3  u_keep.g_stage[1].key[674] -> u_keep.out_mode[172]
   port pred                0        0
   port recon               4        0      15.4  recon_last -> u_recon_ingress.dropping
   port desc              121        1      -0.7  desc_valid -> u_desc_queue.u_fifo.out_valid
   port split              66        1      -3.0  split_ready -> u_select.committed[1]
   port ahb, scan           0        0
   SRAM in                  5        0      31.8  u_store.request_parity -> u_ram_p1_b0_a1/addr_in[7]
   SRAM out, crossing       0        0
   other                    9        0      11.9  u_store.rd_p0[70] -> u_broadcast.delta_a[88]

Record 41's reports kept only the 40 worst endpoints of each group, so this is the first full list.
The failing classes were restructured in the RTL before the next layout, in this order: the rank
comparator, the descriptor and result port cones, the ``_last`` cones of both stream inputs (whose
+15.4 ps lay under the 20 ps of extra margin that the ports need), the cost tree and the blend. The
specification's section on speed grades gives each structure. No latency reserve cycle was taken.

Trial synthesis of the whole block at 667 ps gave the rank's worst register-to-register delay as
543.6 ps against 629.4 ps, and cut the in-chip parts of the port cones to one or two gates. It showed
no gain for the two lane stages: the written compressor tree and the carry-save blend measured 574.7
and 575.2 ps of data arrival against 567.5 and 580.7 ps for the chain of additions, which synthesis
had already mapped to a compressor tree. Their gain on the layout below therefore comes with a new
netlist synthesized at 667 ps, and this record cannot separate the two.

Layouts at 667 ps (runs 49 to 51)
---------------------------------

All three runs synthesize and lay out at 667 ps, with the outline, pins, grid, spare plan and
revision pairs of release 1.2. The spare plan gained the ``fabric_clk`` flops that the placement
stage now adds where the fabric registers lie.

* Run 49 had every restructure but the blend's, and a draft of the cost tree (89,192 instances). It
  placed at +16.7 ps, and detailed routing left -0.9 ps at SS, which the threshold swap stage
  recovered to +5.5 ps with 154 swaps, over the configuration's bound of 40. Its sign-off slack run
  at 667 ps read +9.6 ps, with the ports now worst: ``pred_valid`` to ``u_pred_ingress.write_slot``
  +9.6 ps and ``recon_data`` into the reconstruction slots +10.5 ps. The blend read +32.6 ps and the
  cost tree +21.8 ps.
* Run 50 added the carry-save blend and the final cost tree (90,523 instances). It placed at +19.4 ps and
  routed at +23.8 ps with no swap, but the sign-off electrical check failed: ``core_rst_n`` met the
  reset synchronizer with no buffer. The clock tree stage's setup repair had removed the port
  buffer, since the reset's only bound is one period. The stage now holds the reset ports' buffers.
* Run 51 is run 50 with that fix from the clock tree stage on. It routed at +25.3 ps at SS and +5.3
  ps of hold at FF with no swap, and nine buffers on the scan enable tree. Its sign-off timing at 667
  ps reads +31.6 ps, with 77 endpoints below +42 ps and none in a port class. It is the 16-lane layout
  of release 1.3.

Before detailed routing, run 51's placement read +19.4 ps at SS and every port interface at least
+37.9 ps (``make placed-classes``, ideal clocks), against the plan's bound of 5% of the period
(-33.4 ps) and 20 ps more for the ports.

.. code-block:: text

   class            endpoints  below 0  worst ps  worst path (run 51, record 54, 667 ps)
   lane blend               5        0      38.5  u_broadcast.b_triple[18] -> g_lane[3]...u_blend.blend_sum[18]
   lane cost tree          17        0      31.6  g_lane[8]...u_blend.magnitude[1] -> g_lane[8].u_lane.tree_sum[11]
   rank                    53        0      32.4  u_merge.g_stage[0].key[481] -> u_merge.g_stage[1].key[552]
   every port class         0        0
   SRAM in, out             0        0
   other                    2        0      39.0  u_core_reset_sync.u_stage2 -> u_recon_ingress.accepted
   total                   77        0

The derivative (runs 52 and 53) takes the same RTL at 709 ps on its release 1.2 outline and pins.
Run 52 was built before the reset buffer fix and was not signed off. Run 53 placed at +22.3 ps and
routed at +25.8 ps at SS and +7.6 ps of hold at FF, with three scan enable buffers and no swap.

Sign-off
--------

Records 54 to 56 are whole sign-off runs with ``--record``, made one after the other in this
working copy on one build made by ``make`` from the committed sources: ``illite_gpm_1500`` (run 51
at 667 ps), ``illite_gpm`` (run 51 at 709 ps, the same GDS, netlist and parasitics) and
``illite_gpm_l8`` (run 53). All three read SIGNOFF PASS with 29 checks. The release runs are named
in the README: records 57 (``illite_gpm_1500``), 58 (``illite_gpm``) and 59 (``illite_gpm_l8``)
at commit 0dac59f in a clean clone, each SIGNOFF PASS with 18 of 18 recorded figures matched. Release 1.3.1 rebuilt the same layouts from an empty build folder (records 66 to 68, ``66_release_1_3_1.rst``). Record
59 ran later than the other two, at 4 cores, in 58 minutes.

.. code-block:: text

   SIGNOFF PASS illite_gpm_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=204.71 period_ns=0.667 setup_slack_ns=0.031604 hold_slack_ns=0.00583
   SIGNOFF PASS illite_gpm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=196.93 period_ns=0.709 setup_slack_ns=0.073604 hold_slack_ns=0.00583
   SIGNOFF PASS illite_gpm_l8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=194.14 period_ns=0.709 setup_slack_ns=0.031192 hold_slack_ns=0.007482

Each mutant run of the 16-lane block has three survivors, 4, 30 and the control 97; the
derivative's has 4, 29 and 95. Survivor 30 (29) is new with the restructured compare-exchange
(``group_less[4]`` stuck at 0 in one sort exchange). The locked bench does not catch it, and
``make prove-compare-self-test`` does. The own checks pass on both layouts: cells (SLVT 26.2% and
17.3%), hold buffers (3.8% and 3.4%), insertion (163.2 to 295.1 ps and 156.1 to 281.4 ps), floorplan,
spares, scan shift on 16 chains, four-state reset, and equivalence of the RTL with the synthesized
and the final netlists.

Before and after
----------------

The 1.2 columns are layout runs 39 and 40 with records 41 and 42. Class slacks are the worst of the
class at SS from ``make endpoints`` (``none`` when no endpoint lies below +42 ps at that period).

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - run 39 (16 lanes)
     - run 51 at 709 ps
     - run 51 at 667 ps
     - run 40 (8 lanes)
     - run 53 (8 lanes)
   * - setup slack SS, TT, FF (ps)
     - +21.2, +123.0, +163.5
     - +73.6, +169.6, +199.9
     - +31.6, +127.6, +157.9
     - +22.2, +116.4, +162.8
     - +31.2, +153.5, +197.1
   * - hold slack SS, TT, FF (ps)
     - +21.5, +14.3, +7.5
     - +16.4, +11.6, +5.8
     - the same
     - +30.4, +16.1, +7.8
     - +26.6, +16.5, +7.5
   * - slack at SS by class: lane blend, cost tree, rank, ports (ps)
     - at 667 ps: -8.2, -20.8, -4.3, -3.0 (split)
     - none below +42
     - +38.5, +31.6, +32.4, none below +42
     -
     -
   * - SLVT share of logic instances
     - 21.5%
     - 26.2%
     - the same
     - 19.4%
     - 17.3%
   * - hold buffers, share of cell area
     - 3.4%
     - 3.8%
     - the same
     - 3.7%
     - 3.4%
   * - core_clk insertion at SS with OCV (ps)
     - 179.2 to 302.3
     - 163.2 to 295.1
     - the same
     - 117.8 to 279.2
     - 156.1 to 281.4
   * - SRAMs leading by less than 50 ps, least lead (ps)
     - 8, 39.1
     - 10, 28.9
     - the same
     - 11, 21.1
     - 8, 28.0
   * - power on the workload at TT (mW)
     - 195.7
     - 196.9
     - 204.7
     - 194.0
     - 194.1
   * - static drop at TT, VDD and VSS (sign-off)
     - 1.95%, 1.90%
     - 1.77%, 1.81%
     - 1.88%, 1.91%
     - 1.89%, 2.01%
     - 2.03%, 2.25%
   * - static drop at SS 0.63 V, VDD and VSS (make drop-ss)
     - 1.99%, 2.09%
     - 1.85%, 1.95%
     - 1.96%, 2.05%
     - 1.96%, 2.22%
     - 2.28%, 2.41%
   * - synthesized standard cells
     - 85,666
     - 90,495
     - the same
     - 64,256
     - 68,704

The 709 ps class row of run 51 was not listed separately: every class at 709 ps has 42 ps more than
at 667 ps, where the least is +31.6 ps. The SLVT share rose by 4.7 points, since synthesis and
repair at 667 ps take more fast cells, and stays under 28%. The 16-lane SRAM leads fell; their
slack at 667 ps is in ``doc/worst_paths_1500.rst`` (read setup at least +143.6 ps, input hold at
least +19.3 ps).

Metal-only changes on the release 1.3 layouts
---------------------------------------------

``make eco-metal`` applied both changes to both layouts. ``revision_1`` now sets REVISION 0x11 by a
define override and reroutes one net, and ``enable_clear`` reroutes 12 nets. Each change ends with
its hand-off views, read back (21 checks on the 16-lane layout). The stage's timing report gives 709
and 667 ps on the 16-lane layout, with slack equal before and after.

Records 60 to 65 are whole sign-off runs of the changed layouts with ``--record``, two at a time at
4 cores each, in this working copy. They were made after the release commit, on the build from which
records 54 to 59 were made. Each reads SIGNOFF PASS with 29 checks, and its frozen check compares the
change with the release layout of its product.

.. list-table:: Metal-only changes, whole sign-off runs
   :header-rows: 1

   * - record
     - change and configuration
     - setup at SS, TT, FF (ps)
     - hold at SS, TT, FF (ps)
     - power (mW)
     - nets rerouted
     - mutants, control
   * - 60
     - ``revision_1``, ``illite_gpm`` (709 ps)
     - +73.6, +169.6, +199.9
     - +16.4, +11.6, +5.8
     - 196.9
     - 1
     - 28 of 30, 19 of 20
   * - 61
     - ``revision_1``, ``illite_gpm_1500`` (667 ps)
     - +31.6, +127.6, +157.9
     - +16.4, +11.6, +5.8
     - 204.7
     - 1
     - 28 of 30, 19 of 20
   * - 62
     - ``revision_1``, ``illite_gpm_l8``
     - +31.2, +153.5, +197.1
     - +26.6, +16.5, +7.5
     - 194.1
     - 1
     - 28 of 30, 18 of 20
   * - 63
     - ``enable_clear``, ``illite_gpm`` (709 ps)
     - +73.6, +169.8, +200.0
     - +18.1, +11.4, +5.8
     - 196.9
     - 12
     - 28 of 30, 19 of 20
   * - 64
     - ``enable_clear``, ``illite_gpm_1500`` (667 ps)
     - +31.6, +127.8, +158.0
     - +18.1, +11.4, +5.8
     - 204.7
     - 12
     - 28 of 30, 19 of 20
   * - 65
     - ``enable_clear``, ``illite_gpm_l8``
     - +31.2, +153.9, +197.0
     - +26.6, +16.5, +7.5
     - 194.1
     - 12
     - 28 of 30, 18 of 20

No run added, moved, removed or resized a cell, and setup at SS equals the release layout's in
every run. The mutant runs draw the survivors of the base runs: 4, 30 and the control 97 on 16
lanes, and on the derivative 4, 29 and the controls 95 and 96, as release run 59 did. Control 96 is
lane 3's last-beat bit stuck at 0, which ``make prove-lane-mutant`` proves.

.. code-block:: text

   SIGNOFF PASS illite_gpm_revision_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS illite_gpm_1500_revision_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS illite_gpm_enable_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS illite_gpm_1500_enable_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS illite_gpm_l8_revision_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS illite_gpm_l8_enable_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layouts of these runs were made at four threads. A rebuild of ``enable_clear`` on the 16-lane
layout by ``make`` at that count, in a scratch folder, gave the same edits and the same final DEF.
Since then the Makefile pins the stage at four threads and the derivative at six, the count of run
53. A scratch rebuild of the derivative at eight threads gave the same netlist and routed DEF as run
53, while its scan enable repair and the metal-only stage were not tried at eight.

Test command
------------

The test command failed at the first submission of release 1.3. The disk was full, and behind that
the derivative's steps took ``CORE_PERIOD_PS = 667`` exported by the calling make, so the derivative
was synthesized at 667 ps (68,930 cells against 68,732) and its placement stopped in the spare plan:

.. code-block:: text

   Error: place.tcl, 32 fabric register u_config.u_slave.weight_rdata\[18\]$_DFFE_PP_ is beyond the reach of every cluster

The ci target now unsets the period and the thread count, and a step checks that the derivative's
period file reads 709 (seen failing on the build that leaked). From a clean clone of 7cf59b6, with
an empty HOME and a plain system PATH, its 24 steps passed in 17 minutes 57 seconds.
