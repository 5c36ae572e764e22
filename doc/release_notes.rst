Release notes
=============

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - layout run
     - sign-off records
   * - 1.0
     - ee2a835
     - 23
     - 24 (whole run), 25 (release run)
   * - 1.0.1
     - 2bf4a31
     - 26 (run 23 with the scan enable repair)
     - 27 (whole run), 28 (release run)
   * - 1.1
     - bf5b96b
     - 26 (``illite_gpm``), 30 (``illite_gpm_l8``)
     - ``illite_gpm``: 27 (whole run), 33 (release run); ``illite_gpm_l8``: 31 (whole run), 32
       (release run)
   * - 1.2
     - baf5f8a
     - 39 (``illite_gpm``), 40 (``illite_gpm_l8``)
     - ``illite_gpm``: 41 (whole run), 46 (release run); ``illite_gpm_l8``: 42 (whole run), 47
       (release run)
   * - 1.3
     - 0dac59f
     - 51 (``illite_gpm`` and ``illite_gpm_1500``), 53 (``illite_gpm_l8``)
     - ``illite_gpm_1500``: 54 (whole run), 57 (release run); ``illite_gpm``: 55, 58;
       ``illite_gpm_l8``: 56, 59; metal-only changes: 60 to 65
   * - 1.3.1
     - 07d4203
     - 51 (``illite_gpm`` and ``illite_gpm_1500``), 53 (``illite_gpm_l8``), as 1.3
     - release runs from an empty build folder: ``illite_gpm_1500`` 66, ``illite_gpm`` 67,
       ``illite_gpm_l8`` 68; metal-only changes: 60 to 65 (the rebuilt layouts are the same)
   * - 1.4
     - e874e83
     - 69 (``illite_gpm`` and ``illite_gpm_1500``), 70 (``illite_gpm_l8``)
     - ``illite_gpm_1500``: 71 (whole run), 74 (release run); ``illite_gpm``: 72, 75;
       ``illite_gpm_l8``: 73, 76

A release is named by the commit at which its release runs ran. The repository keeps no tags.

Release 1.4
-----------

Release 1.4 delivers new base layouts of both products: layout run 69 for ``illite_gpm`` and
``illite_gpm_1500``, built at 667 ps, and layout run 70 for ``illite_gpm_l8``, both from an empty
build folder. Outlines, pins, supply grid, flow settings and the locked limits are release 1.3's.
Both products take base layout number 2, so INFO reads 0x0020_1010 and 0x0020_1008.

* ``illite_gpm_1500``, record 71: setup +26.8 ps at SS, hold +5.6 ps at FF, 204.8 mW, drop 2.10% and
  1.92% at TT.
* ``illite_gpm``, record 72: setup +68.8 ps, hold +5.6 ps, 197.0 mW, drop 1.97% and 1.82%.
* ``illite_gpm_l8``, record 73: setup +37.1 ps, hold +5.0 ps, 194.5 mW, drop 2.18% and 2.33%.
* Each whole run reads SIGNOFF PASS with 28 checks passed, and its figures are recorded in
  ``runs/signoff.csv``.
* The release runs ran at commit e874e83 in clean clones with empty build folders, one after the
  other, and read SIGNOFF PASS with the release bars, 30 checks (the lock compared) and 18 of 18
  recorded figures matched (records 74, 75 and 76). The rebuilt layouts equal runs 69 and 70 by
  content hash.

Changes from release 1.3.1:

* STATUS.MISMATCH is no longer lost when a core reset follows an errored result within about four
  core cycles. The source flop of the MISMATCH toggle synchronizer takes the fabric reset, through a
  new reset synchronizer on ``core_clk`` (``u_fabric_reset_core_sync``), instead of the core reset,
  and the slave no longer masks events while CORE_RESET is 1 (0b17ad0). The crossing list names the
  fabric reset's entry into the core domain (187 crossings).
* The bench's resets run checks MISMATCH through core resets next to an errored result, with the
  result transferred or waiting in the output queue. It fails on the RTL of 1.3.1 on both products.
* The hand-off views search a port that reaches registers of both clocks once for each clock, leave
  out the writer's hold arc of ``fabric_rst_n`` to ``core_clk``, which the block's own timing does not
  have, and lower an arc that reads more than 0.5 ps pessimistic to the flat timing.
* The specification and the interface give the sequencer's delay after a cut stream, the weight
  window's reset row, and eight rules that they had left out.
* The metal-only changes ``revision_1`` and ``enable_clear`` belong to the release 1.3 layouts. No
  target or CI step builds them at this release, and they are built at 31c20d6.

After the release commit, with no change to an input of the flow or of the sign-off runs: the
worst-path tables of records 72 and 73, finding T2 of the design review, and the run record.

Release 1.3.1
-------------

Release 1.3.1 (commit 07d4203) keeps release 1.3's layouts: layout run 51 for ``illite_gpm`` and
``illite_gpm_1500``, layout run 53 for ``illite_gpm_l8``, and the metal-only changes of records 60 to
65. INFO reads 0x0010_1010 and 0x0010_1008 as before. It is the release commit from which a clean
clone with an empty build folder rebuilds every product at the thread counts at which its layouts
were made.

* Release runs from clean clones of 07d4203 with empty build folders, one after the other, each
  SIGNOFF PASS with the release bars, 30 checks (the lock compared) and 18 of 18 recorded figures
  matched, and the own checks passing:

  * ``illite_gpm_1500``, record 66: setup +31.6 ps at SS, hold +5.8 ps at FF, 204.7 mW;
  * ``illite_gpm``, record 67: setup +73.6 ps, hold +5.8 ps, 196.9 mW;
  * ``illite_gpm_l8``, record 68: setup +31.2 ps, hold +7.5 ps, 194.1 mW.

* ``make eco-metal`` rebuilt ``revision_1`` and ``enable_clear`` on both layouts. The rebuilt release
  layouts and all four changed layouts equal, by content hash of their final DEF and GDS, those that
  records 54 to 65 judged (``runs/66_release_1_3_1.rst``), so the metal-only records stand for 1.3.1.
* Mutant 30 of the 16-lane runs and 29 of the derivative's are caught by the bench (``test=cases``)
  in records 66, 67 and 68, and in the test command's mutant group. Survivor 4 and the control
  survivors stay proved as before.

Changes from release 1.3:

* The bench's ``cases`` run reads a fifth case file, ``near_ties``: 224 CUs of 8x8 and 32x32 whose
  costs tie or differ by one to a few LSBs in orders that make every compare-exchange element of the
  rank swap keys that agree above bit 6 (finding T1 of the design review), written by
  ``model/make_cases.py`` with a model of the rank's networks (``model/rank_network.py``) and checked against the reference model.
* Synthesis and layout of the derivative take six threads and the metal-only stage four (26b87f9),
  the counts at which layout run 53 and records 60 to 65 were made.
* The test command no longer passes the 16-lane core period to the derivative's steps and checks that
  the derivative took 709 ps (7cf59b6).
* ``make prove-lane-mutant`` reduces the miter with a sequential equivalence pass before ``pdr`` and
  proves mutant 91 on the committed RTL (07a8ab8).
* The specification's clock and metal-only sections and the README place the ``fabric_clk`` logic as
  runs 51 and 53 lay it out, from about x = 243 um to the east strip, and the metal-only rule takes
  the nearest free fabric spare flop wherever it lies, as the mapper does.
* The worst-path tables name their sign-off record, configuration and run folder relative to the
  checkout.

After the release commit, with no change to an input of the flow or of the sign-off runs:

* ``scripts/layout_hash.py`` and ``make layout-hashes`` (a3242bc) compare rebuilt layouts with the
  released ones, and the test command runs its self-test.
* The worst-path generator takes the run's configuration (e69321e), and the tables were regenerated
  from records 66, 67 and 68.

Release 1.3
-----------

Release 1.3 adds the 1.5 GHz speed grade ``illite_gpm_1500`` of the 16-lane block. One new layout
(run 51), synthesized and laid out at 667 ps, is signed off as ``illite_gpm`` at 709 ps and as
``illite_gpm_1500`` at 667 ps on the same GDS, netlist and parasitics. The derivative is rebuilt from
the same RTL at 709 ps (run 53). Outlines, pins, grid and the 709 ps limits are release 1.2's. Both
products read INFO.REVISION 0x10, so INFO reads 0x0010_1010 and 0x0010_1008.

* ``illite_gpm_1500``, record 54: setup +31.6 ps at SS, hold +5.8 ps at FF, 204.7 mW, drop 1.88% and
  1.91% at TT.
* ``illite_gpm``, record 55: setup +73.6 ps, hold +5.8 ps, 196.9 mW, drop 1.77% and 1.81%.
* ``illite_gpm_l8``, record 56: setup +31.2 ps, hold +7.5 ps, 194.1 mW, drop 2.03% and 2.25%.
* The release runs ran at commit 0dac59f and read SIGNOFF PASS with the release bars, 29 checks
  passed and 18 of 18 recorded figures matched in each (records 57, 58 and 59).

Changes from release 1.2:

* The functional constraints take the core period from ``CORE_PERIOD_PS``, which each configuration
  sets in its modes (``signoff/modes_709.toml``, ``signoff/modes_667.toml``). The 16-lane block is
  built at 667 ps and the derivative at 709 ps.
* The RTL restructures the cost tree (a compressor tree with one adder), the blend's row sum (carry
  save), the rank's compare-exchange (a parallel-prefix compare in groups of four bits) and the port
  cones of ``desc_valid``, ``split_ready`` and both ``_last`` flags, each of which now loads one
  register at the pin. ``desc_ready`` can fall for one cycle with seven descriptors queued, a
  descriptor starts its CU one edge later, and ``split_valid`` is low for a cycle after each result
  transfer (the interface states each).
* REVISION numbers the base layout in bits 7 to 4 and the metal revision in bits 3 to 0, set by
  each product's design description.
* The placement stage adds ``fabric_clk`` spare flops where the fabric registers lie, and the
  spare check measures reach per clock domain.
* The clock tree stage holds the reset ports' buffers through setup repair.
* The metal-only stage takes define overrides, has a 1.5 GHz configuration for each 16-lane change,
  times both periods, ends with the changed layout's hand-off views, and shows its stops failing in
  ``make eco-metal-self-test``. The hand-off views carry one functional constraints file per grade.
* The rank clock-gate proofs follow the product's lane count, the lane proof gains a run for
  mutant 91, and ``make prove-compare`` and ``make prove-lane-stages`` prove the restructured
  modules equal to the plain ones.

After the release commit, with no change to an input of the flow or of the sign-off runs:

* Both metal-only changes were signed off on the release 1.3 layouts in whole runs with
  ``--record``, at both grades on the 16-lane layout and on the derivative (records 60 to 65).
* The test command no longer passes the 16-lane core period to the derivative's steps (7cf59b6).
* The Makefile pins the thread counts of the derivative (six) and of the metal-only stage (four),
  the counts at which the release layouts were made (26b87f9).
* The lane proof reduces its miter with ABC's sequential equivalence flow before ``pdr``, and so
  proves mutant 91 on the committed RTL (07a8ab8).

Release 1.2
-----------

Release 1.2 lays out both products again with spare cells and the metal revision field
INFO.REVISION, and adds a scripted metal-only ECO stage. The RTL function is unchanged apart from
the new field, which reads 0, so INFO still reads 0x0000_1010 and 0x0000_1008. Outline, pins,
supply grid and locked limits are release 1.1's: the die goals hold, and the PINS and SPECIALNETS
sections of the new DEFs equal release 1.1's. Release 1.1 stays buildable from its commit, and
every ECO starts from the layouts of release 1.2.

* ``illite_gpm`` is layout run 39 (netlist 5, 85,666 standard cells and 28 SRAMs), signed off in a
  whole run, record 41: setup +21.2 ps at SS, hold +7.5 ps at FF, 195.7 mW, drop 1.95% and 1.90%.
* ``illite_gpm_l8`` is layout run 40 (64,256 standard cells and 28 SRAMs), record 42: setup
  +22.2 ps, hold +7.8 ps, 194.0 mW, drop 1.89% and 2.01%.
* Both release runs ran at commit baf5f8a and read SIGNOFF PASS with the release bars, 30 checks
  each and 18 of 18 recorded figures matched (records 46 and 47).

Changes from release 1.1:

* ``gpm_revision`` drives each bit of INFO[23:16] from its own tie cell, with a tie cell of the
  other value beside it. The define ``GPM_REVISION`` sets the value, 0 by default.
* The placement stage inserts spare clusters (INVx2, NAND2x1, NOR2x1, BUFx2, AOI22x1, OAI22x1,
  XOR2x1, the RVT scan flop and a TIELOx1) along every region that holds standard cells, 82 on the
  16-lane block and 72 on the derivative, with a second flop for ``fabric_clk`` in each cluster of
  the east strip. ``make check-spares`` checks counts, ties, open outputs and a reach of 20 um.
* The floorplan takes each product's frozen outline and creates the pins of release 1.1 from
  ``flow/pins_16.tcl`` and ``flow/pins_l8.tcl``, generated by ``scripts/pin_plan.py``.
* The routing stage's repair keeps 10 ps of setup and hold margin, the scan enable repair may take
  six stages, and a new stage on the routed layout swaps RVT cells on late paths for LVT twins.
* ``make eco-metal ECO=NAME`` makes a metal-only change of a release layout, qualified on
  ``revision_1`` and ``enable_clear`` (``runs/43_metal_changes.rst``).
* The bench checks INFO.REVISION, the exact wait cycles of the first transfer at each of the
  first five edges after a fabric reset, and an upper half refused during a core reset, which
  catches the eight-lane mutant that survived release 1.1.
* The lane 3 proof also runs on the eight-lane field.
* The timing models are compared with the flat timing at every entry of their tables, the pulse
  width arcs included, and entries that read optimistic are raised to the flat value.

Release 1.1
-----------

Release 1.1 adds a second product, the eight-lane derivative ``illite_gpm_l8``, and keeps the
16-lane block ``illite_gpm`` exactly as released in 1.0.1. Both are built from the same RTL and the
same scripts. ``make ... PRODUCT=l8`` builds the derivative in ``build/l8`` from its own design
description (``designs/illite_gpm_l8.json``), flow settings (``flow/settings_l8.tcl``) and sign-off
configuration (``signoff/illite_gpm_l8.toml``, which includes the derivative's locked limits). The
derivative's whole sign-off run (record 31) reads SIGNOFF PASS in both modes at SS, TT and FF. Both
release runs ran at commit bf5b96b on one build made there from a clean clone, and both read SIGNOFF
PASS with the release bars, 30 checks each and 18 of 18 recorded figures matched: record 33 for
``illite_gpm`` under the new limits and record 32 for ``illite_gpm_l8``.

Changes from release 1.0.1:

* The define ``GPM_LANES`` sets the lane count of the top ``illite_gpm``, because the bench
  instantiates the block without parameter overrides. Without it the 16-lane netlist is
  byte-identical to release 1.0.1's, and the 16-lane routed and repaired layout rebuilt from the
  release 1.1 files is identical to record 27's build.
* The derivative's floorplan keeps the template store and gives each lane one row of a lane
  channel between its two weight SRAMs. Its core is 351.648 by 177.120 um at 62.0% starting
  utilization, and the die 355.968 by 181.440 um (64,587 um2). The specification derives the
  outline, the regions and the lane channel width.
* The routing stage's setup repair takes per-product options. The derivative repairs without
  threshold swaps, which had taken its SLVT share to 29.1% on layout run 29 (layout run 30:
  20.7%).
* The hand-off views carry the product's cell name (``illite_gpm_l8`` in GDS, LEF, Liberty,
  netlist, SPEF and SDC of the derivative), and the read-back checks it in every view. Model arcs
  are compared at two input slews and two loads. Setup arcs whose growth with input slew the
  model writer understates get a linear correction toward pessimism (on the 16-lane model,
  ``pred_data[2]`` went from 1.72 ps optimistic at 40 ps to +0.07 ps). The 16-lane Liberty files
  therefore differ from release 1.0.1's in those setup tables only.
* ``make drop-ss`` estimates the static drop at SS 0.63 V: 1.69% and 1.90% on the 16-lane layout,
  1.93% and 2.39% on the derivative, each under 3%.
* ``make prove-lane-mutant`` proves that lane 3's last-beat mutant changes no output of the lane
  field after a reset of 7 edges.
* The interface gives the weight window's map for both lane counts and the INFO values, and the
  specification the eight-lane schedule (20 cycles, E21 in reserve), rates (16 and 64 cycles a CU)
  and dependent chain (42 cycles at T = 0).
* ``make bench-lanes8`` and ``make synth-lanes8`` are gone. The derivative's sign-off bench runs
  all eleven runs of the locked bench at eight lanes, and the test command runs it with the
  derivative's flow through placement and its early sign-off.

.. list-table:: Eight-lane derivative, layout run 30, sign-off record 31 and own checks
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +28.8 / +119.9 / +162.6 ps
   * - hold slack, both modes, SS / TT / FF
     - +15.6 / +11.0 / +7.1 ps
   * - shift setup slack at SS
     - +5.66 ns
   * - power on the workload at TT
     - 194.1 mW
   * - static drop, sign-off at TT / own estimate at SS
     - VDD 1.88% / 1.93%, VSS 2.19% / 2.39%
   * - core clock insertion at SS with OCV
     - 154.5 to 280.3 ps
   * - SLVT share, hold buffers
     - 20.7%, 3.9% of cell area
   * - coverage, mutants
     - 96.9% lines, 96.2% branches, 29 of 30, 17 of 20
   * - die
     - 64,587 um2


Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off of release 1.0 on the same RTL and the same layout. Layout run
26 is layout run 23, rebuilt unchanged by ``make signoff`` from a clean clone at commit b0ac1fb,
with a scripted repair of the scan enable tree on the routed database. Its whole sign-off run
(record 27) and the release run (record 28, on the same build at commit 2bf4a31) both read SIGNOFF
PASS in both modes at SS, TT and FF, with an empty list of open items. The commits after b0ac1fb
change no input of the flow or of the sign-off run.

Changes from release 1.0:

* The shift mode times ``scan_en`` as an input with the shift budget (0 to 3 ns against the mean
  register arrival of both clocks), so the scan enable tree is checked at 10 ns. One scan input
  at the root of the tree then missed hold at FF by 1.8 ps. ``make eco-shift`` buffers the late
  pins of each driver on the routed database (two BUFx2 cells, no cell moved), and the sign-off
  configuration ``signoff/illite_gpm_eco.toml`` holds run 23 frozen. The worst scan enable hold
  is now +19.2 ps at FF, and the shift setup slack +5.25 ns at SS.
* Every arc of the timing models carries the block's OCV (5% on cells and nets, 10% on the
  SRAMs). The top excludes the block instance from its own derate and applies its own clock
  uncertainty (``doc/integration.rst``). The read-back compares every arc at SS, TT and FF with
  the flat timing within 1 ps.
* The delivered constraints take a clock reconvergence credit for each port. The read-back
  compares every port in both modes at every corner and for both checks, and no port reads more
  than 0.001 ps apart from the project's constraints on run 26.
* The first AHB-Lite transfer after a fabric reset released on a ``fabric_clk`` edge waits
  exactly 2 cycles, as the interface now states, and the bench checks it after every fabric reset.
* The bench takes the lane count only from INFO and checks the exact cycle counts for it.
  ``make bench-lanes8`` runs it on the design elaborated with eight lanes, in the test command.
* The layout settings take the platform from ``$FLOW_HOME`` and stop when it is unset.
* ``make synth-lanes8`` synthesizes the design with eight lanes: 64,416 standard cells and 28
  SRAMs (12 template, 16 weight), 14,800 registers.
* ``make prove-mutants`` proves that the two surviving rank clock-gate mutants change no valid
  result.
* Cell counts are given as the sign-off command reports them: 84,152 standard cells and 28 SRAMs
  (84,180 instances).

.. list-table:: Layout run 26, sign-off record 27 and own checks
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (709 ps)
     - +21.2, +121.1, +162.5 ps
   * - hold slack at SS, TT, FF, both modes
     - +28.2, +16.1, +8.3 ps
   * - setup slack in scan shift at SS (10 ns)
     - +5.25 ns
   * - power on the workload at TT
     - 196.4 mW (SRAMs 164.3 mW)
   * - static drop, VDD and VSS (limit 3%)
     - 1.65% and 1.70%
   * - synthesized standard cells, placed standard cells, SRAMs
     - 84,152, 102,010, 28
   * - SLVT share of logic instances (limit 28%), hold buffers (limit 7% of cell area)
     - 23.6%, 3.3%
   * - coverage and mutants
     - 97.0% of lines, 96.5% of branches, 29 of 30 and 18 of 20 mutants

Known limits of release 1.0.1:

* SRAM timing rests on the kit's typical-only views with a 10% derate, and SRAM power on those views
  and the specification's figure for each SRAM, so every figure that crosses an SRAM, the power and
  the static drop are estimates.
* The sign-off LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device, and
  the DRC samples 148 of the die's 740 windows.
* The RTL check leaves 192 of 59,151 compare points to 20,000 random cycles.
* Three mutants survive. The two rank clock-gate mutants are proved by ``make prove-mutants`` to
  change no valid result, for resets of at least 13 edges. Lane 3's last-beat bit has neither a
  test nor a proof, and the specification gives the lock-step rule that hides it.
* With eight lanes the design is synthesized and simulated, but not laid out.
* ``u_ram_p0_b0_a0`` is clocked 40 ps, not 60 ps, before the mean register arrival.
* A capture at the functional period after a shift is not timed: ``scan_en`` is timed at 10 ns.
* The models' arcs are compared at zero input slew and 5 fF, and their two minimum pulse width
  arcs are not compared.
* The static drop assumes ideal supplies at the 221 VDD and 226 VSS feed points of
  ``signoff/feed_points.toml``, which the top must provide.

Release 1.0
-----------

Release 1.0 of ``illite_gpm`` is layout run 23 of the frozen RTL (netlist 4), at commit ee2a835. The
layout was built by ``make signoff`` from a clean clone at commit 1241150. Its whole sign-off run
(record 24) and the release run with the release bars (record 25, on the same build at commit
ddcbe60) both read SIGNOFF PASS in both modes at SS, TT and FF, with an empty list of open items.
The commits after 1241150 up to ee2a835 add the hand-off view checks, the worst-path tables, the
test command's installs, documents and run records, and change no input of the flow or of the
sign-off run.

Contents
--------

``make views`` writes the hand-off views from the final database into ``build/views`` and reads
each one back. ``doc/integration.rst`` describes them and how the decoder top uses them.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``illite_gpm.gds``
   * - abstract
     - ``illite_gpm.lef``, pins on their edges and layers, M1 to M9 blocked
   * - netlist with the scan chains
     - ``illite_gpm.v``
   * - parasitics
     - ``illite_gpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - timing models
     - ``illite_gpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - constraints
     - ``illite_gpm_func_SS.sdc`` and ``illite_gpm_shift_SS.sdc``, and the same for TT and FF,
       with the port budgets resolved at each corner
   * - cell list and Vt mix
     - ``cell_report.rst`` (the copy of run 23 is ``doc/cell_report.rst``)

Figures
-------

.. list-table:: Layout run 23, sign-off record 24 and own checks
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (709 ps)
     - +21.2, +120.4, +162.6 ps
   * - hold slack at SS, TT, FF
     - +28.2, +16.1, +8.3 ps
   * - setup slack in scan shift at SS (10 ns)
     - +6.32 ns
   * - register clock arrival of ``core_clk`` at SS, FF (mean)
     - 249.3 ps, 166.6 ps
   * - core clock insertion delay at SS (limit 380 ps)
     - 172.6 to 290.6 ps
   * - power on the workload at TT
     - 196.0 mW (SRAMs 164.2 mW)
   * - static drop, VDD and VSS (limit 3%)
     - 1.65% and 1.70%
   * - die
     - 368.496 x 190.080 um (70,044 um2)
   * - synthesized standard cells, placed standard cells, SRAMs
     - 84,152, 102,008, 28
   * - SLVT share of logic instances (limit 28%), hold buffers (limit 7% of cell area)
     - 23.6%, 3.3%
   * - coverage and mutants
     - 96.8% of lines, 96.2% of branches, 93% of 30 and 90% of 20 mutants

Known limits
------------

* SRAM timing rests on the kit's typical-only views with a 10% derate, and SRAM power on those views
  and the specification's figure for each SRAM, so every figure that crosses an SRAM, the power and
  the static drop are estimates.
* The sign-off LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device. The
  DRC ran on 148 of the die's 740 windows, and a second draw of 148 (``--seed 2``) also passed;
  the two draws may overlap, and the rest of the die was not checked by the deck.
* The RTL check leaves 192 of 59,151 compare points to 20,000 random cycles.
* Four mutants survive, which no test at the ports can tell from the design (README).
* ``u_ram_p0_b0_a0`` is clocked 40 ps, not 60 ps, before the mean register arrival.
* The RTL is neither elaborated nor simulated with ``LANES`` = 8.
* The timing models' clock-to-output arcs carry no late derate, so the top must apply 5% to them.
* The static drop assumes ideal supplies at the 221 VDD and 226 VSS feed points of
  ``signoff/feed_points.toml``, which the top must provide.
