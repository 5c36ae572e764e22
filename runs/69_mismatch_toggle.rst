MISMATCH toggle kept out of the core reset, layout runs 69 and 70
=================================================================

STATUS.MISMATCH was lost when a core reset followed an errored result by up to about four core
cycles. The source flop of the MISMATCH toggle synchronizer took the core's synchronized reset, so
the reset cleared a flip that the fabric side had not yet sampled. The slave also took an event only
while its synchronized CORE_RESET was 0, which dropped an event sampled during a core reset. That mask
hid the false event of the cleared toggle, and relied on the event path being one flop longer than
the CORE_RESET path.

The toggle now takes the fabric reset alone, through a new two-flop reset synchronizer on
``core_clk`` (``u_fabric_reset_core_sync``), and the mask is gone (commit 0b17ad0). Both products take
base layout number 2, so INFO reads 0x0020_1010 and 0x0020_1008. Because this changes the RTL of both
laid-out products, both were laid out again from an empty build folder: layout run 69 (16 lanes,
built at 667 ps, eight threads) and layout run 70 (eight lanes, 709 ps, six threads). Outlines, pins,
supply grid, feed points and flow settings are those of release 1.3.

Bench
-----

The resets run gained six core resets next to an errored 8x8 CU, falling just before the first,
second or fourth core edge after the result's transfer, or, with ``split_ready`` held low, after
``split_valid`` rises, so that the reset discards the result. MISMATCH must read 1 in a read whose
data is sampled no later than 6 ``fabric_clk`` cycles after the transfer, 10 fabric cycles after the
reset ends and after the next result. Two rounds of a core reset alone and a fabric reset alone
must leave it 0. On the RTL of 31c20d6 the run fails on both products with 15 errors at three seeds,
and every trial reads MISMATCH 0, the falls before the fourth edge included::

   ERROR 30322.790 ns: STATUS 00000004 in a data phase sampled 0.019 ns before the bound of
   6 fabric cycles after an errored result's transfer, MISMATCH 1 expected

On 0b17ad0 it passes on both products at the same three seeds. The spurious-set rounds passed on the
old RTL too, so they do not tell the two apart.

Layout
------

.. code-block:: text

   16 lanes  2_place  setup +13.5 ps    3_cts  SS +11.8 / hold FF +5.6    4_route  SS +17.9 / FF +6.2
             eco_shift 1 buffer, eco_setup 0 swaps, final SS +17.9 ps, FF hold +6.2 ps
   8 lanes   2_place  setup +17.4 ps    3_cts  SS +14.0 / hold FF +5.2    4_route  SS +24.0 / FF +7.3
             eco_shift 4 buffers, eco_setup 0 swaps, final SS +38.4 ps, FF hold +7.3 ps

These are the flow's own figures at the core period it was built at. A partial sign-off run of layout
run 69 as ``illite_gpm_1500``, with every group but the function group, passed 23 checks before the
whole runs. Its goals check failed on the bench figures that it had not run, and its record check on
the wire length and the excepted endpoints, which the new layout moves.

The placer spread the 16-lane block's cells more than on run 51, with cells now along the west edge
and the ``fabric_clk`` registers from about x = 263 um (243 um before). The wire length grew by 5.6%
and the clock tree by 207 cells, and the worst ``VDD`` drop lies at a cell near the west edge
(``rebuffer10131`` at 15.9, 78.0 um). The spare
placement follows the ``fabric_clk`` registers, so the 16-lane block got five extra fabric spare flops
in the lane 1 channel and none in the middle row, and the derivative two where it had four. The spare
check failed on the specification's old tables, which now give these counts.

Sign-off
--------

Whole runs with ``--record`` from the builds of runs 69 and 70, one after the other, at commits
44fec6a (record 71), 7eedbf1 (record 72) and ff1d745 (record 73), which differ from 0b17ad0 in the
bench and documents only. Each reads SIGNOFF PASS with 28 checks passed (lock not applicable outside the project's
parent folder).

.. list-table:: Before (layout runs 51 and 53) and after (layout runs 69 and 70)
   :header-rows: 1

   * - figure
     - ``illite_gpm_1500``, record 54
     - record 71
     - ``illite_gpm``, record 55
     - record 72
     - ``illite_gpm_l8``, record 56
     - record 73
   * - setup slack at SS (ps)
     - +31.6
     - +26.8
     - +73.6
     - +68.8
     - +31.2
     - +37.1
   * - hold slack at FF (ps)
     - +5.8
     - +5.6
     - +5.8
     - +5.6
     - +7.5
     - +5.0
   * - power at TT (mW)
     - 204.7
     - 204.8
     - 196.9
     - 197.0
     - 194.1
     - 194.5
   * - static drop at TT (VDD, VSS)
     - 1.88%, 1.91%
     - 2.10%, 1.92%
     - 1.77%, 1.81%
     - 1.97%, 1.82%
     - 2.03%, 2.25%
     - 2.18%, 2.33%
   * - wire length (m)
     - 1.068
     - 1.128
     - 1.068
     - 1.128
     - 0.780
     - 0.787
   * - synthesized standard cells
     - 90,495
     - 90,177
     - 90,495
     - 90,177
     - 68,704
     - 69,063
   * - crossings
     - 185
     - 187
     - 185
     - 187
     - 
     - 187

The core-clock insertion at SS with OCV is 174.3 to 294.7 ps on run 69 and 154.3 to 286.1 ps on run
70 (``make check-insertion``). Hold buffers take 3.36% and 3.64% of the cell area, and SLVT 26.1%
and 18.6% of the logic instances. The mutant runs draw the same survivors as release 1.3.1 on 16
lanes, 4 and control 97, with control 91 set aside by the command's rule; on the derivative 4 and
controls 95 and 96, with mutant 20 set aside, as in record 68.

Release runs
------------

Release 1.4 is commit e874e83. Two clean clones of it, each with an empty build folder and with the
locked limits beside the checkout, so that the lock check ran, rebuilt both products (the 16-lane
flow with its scan enable repair and setup recovery in about 4 minutes, the derivative's in 2 min
38 s) and made the release runs with ``make signoff SIGNOFF_ARGS=--release``, one after the other:

* record 74, ``illite_gpm_1500``: SIGNOFF PASS, 30 checks, 18 of 18 recorded figures matched, setup
  +26.8 ps, hold +5.6 ps, 204.8 mW, with the test command's run beside it;
* record 75, ``illite_gpm``: SIGNOFF PASS, 30 checks, 18 of 18, setup +68.8 ps, hold +5.6 ps,
  197.0 mW;
* record 76, ``illite_gpm_l8``: SIGNOFF PASS, 30 checks, 18 of 18, setup +37.1 ps, hold +5.0 ps,
  194.5 mW.

Last lines of the three runs, and four checks of record 75:

.. code-block:: text

   SIGNOFF PASS illite_gpm_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS illite_gpm: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS illite_gpm_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 326 s
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  record       18 of 18 items passed, 0 s

The own checks pass after each. The rebuilt final DEF and GDS equal those of runs 69 and 70 by content
hash (``make layout-hashes``, GDS write dates set to zero):

.. code-block:: text

   run 69  final.def 032d3f61eb53aebf  final.gds 9014d55c7e6535d8  (records 71, 72, 74, 75)
   run 70  final.def e2a2fc3800e34e99  final.gds 51d388e84c42b8a7  (records 73, 76)

Own checks
----------

``make checks`` passes on both layouts: cells and SLVT share, the four-state reset run on the RTL and
the synthesized netlist (no unknown control output), scan shift on all 16 chains (2,094 bits on run
69), hold buffers, insertion, floorplan and spares. The equivalence checker proves the synthesized and
the final netlists of runs 69 and 70 equal to the RTL (``make equiv-synth equiv-layout``).
The own drop estimate at SS 0.63 V reads 2.04% and 1.97% (709 ps), 2.17% and 2.08% (667 ps), and
2.43% and 2.51% on the derivative, all under 3%.

Hand-off views
--------------

``make views`` failed on both layouts at first. ``fabric_rst_n`` now reaches ``core_clk`` registers,
so its setup arc to ``core_clk`` had neither a budget nor a port bound and its flat value was unknown
(64 errors a corner), and because recovery checks of both clocks share one path group the model
session no longer sampled its arc to ``fabric_clk``. The writer's hold arc of ``fabric_rst_n`` to
``core_clk`` had no path in the flat timing, which false-paths hold between the clocks. On run 69 the
derated clock-to-output arcs of the longest ``ahb_hrdata`` paths also read up to 1.10 ps pessimistic
at SS, over the 1 ps limit.

The model session now searches such a port once for each clock and takes the arc reached through the
delay bound between the clocks as that bound less the port's ``fabric_clk`` budget, the slack and the
clock arrival (-89.1 ps at the first index on run 70, SS). The hold arc with no path is left out, and
an arc more than 0.5 ps pessimistic at an index is lowered to the flat timing there. After this all
21 checks pass on run 69 and all 18 on run 70.

.. code-block:: text

   run 69 SS  402 of 950 compared arcs raised; 52 arcs lowered at 1471 points, largest pessimism
              before 1.103 ps (ahb_hrdata[31] rising_edge)
   run 70 SS  70 arcs lowered at 1676 points, largest pessimism before 0.894 ps (ahb_hrdata[1])

Not checked or left open
------------------------

* The bench's early read cannot see a MISMATCH that is set at exactly the sixth fabric edge after
  the transfer, since its data phase is sampled 12.5 to 15 ns after it. That check is slightly
  stricter than the interface's bound.
* The metal-only changes ``revision_1`` and ``enable_clear`` were not built on the new layouts. They
  belong to the release 1.3 layouts and are built at 31c20d6.
