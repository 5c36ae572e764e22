Design review
=============

Findings R1 to R12 and S1 to S6 are failing cases that were worked against the
architecture of Illite-GPM before design work. Findings D1 to D7 are failing
cases of the eight-lane derivative ``illite_gpm_l8``, worked before it was laid
out. Findings E1 to E5 are failing cases of the spare cells, the revision field
and the metal-only ECO stage of release 1.2, worked before their layouts.
Findings P1 to P5 were worked against a plan to gate the SRAM clocks for power,
which was withdrawn, and findings G1 to G5 against the 1.5 GHz speed grade of
release 1.3 (that review numbered them S1 to S5, names that the first review's
findings already hold here). Each one was fixed in the architecture or settled in the specification,
and no requirement was eased. Finding T1 is a survivor of the mutant runs of
release 1.3, answered by a bench case. The table gives each case with its fix and the
run or figure that covers it.

Testbench runs are named by their ``+test`` argument. Every bench run named
below passes in sign-off records 24 and 27, on the RTL and, in the gate-level
simulation of the same records, on the synthesized and the routed netlist.
Layout figures come from layout run 23 and sign-off record 24, and hold for
layout run 26 (run 23 with the scan enable repair, record 27). Figures of the
derivative come from its layout run 30 and sign-off record 31, in which all
eleven bench runs pass at eight lanes on the RTL, the synthesized and the
routed netlist. Each bench entry was checked against the sequence of that run
in ``tb/illite_gpm_tb.sv`` and says what the run does.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - If each CU's reconstruction depended on the previous split, dependent
       8x8 CUs would take at least 26 cycles each (31 at the latency bound),
       not 8.
     - serious
     - The throughput figures assume the reconstruction is offered no later
       than the predictions. The dependent-chain period is derived in the
       specification as a figure, not a target.
     - ``+test=workload`` measures 8.00 cycles per CU over 256 8x8 CUs and
       32.00 over 24 32x32 CUs. ``+test=chain`` offers each reconstruction
       at the previous result (T = 0) and measures 34.00 cycles per 8x8 CU
       on average and 34 at worst, against the bound of 37. Both pass.
   * - R2
     - With each mode's weights starting on a word boundary, an 8x16 CU needs
       8 words in 12 cycles but gets 6, and so does every shape with an odd
       beat count.
     - serious
     - Weights are stored shape by shape with the lane's modes back to back,
       (W+H)/4 words a shape and 240 words a SRAM, read once every two
       cycles.
     - ``+test=shapes`` runs six CUs of each of the 16 shapes back to back
       and measures N cycles per CU for every shape, 12 for 8x16. Pass.
   * - R3
     - Weight writes checked against core state two synchronizers old get
       OKAY while a CU that has just started reads the same SRAM, and its
       result is silently wrong.
     - serious
     - The core decides every weight access with its own ENABLE and CU state,
       holds off CU starts while serving it and answers accept or reject.
     - ``+test=weight_race`` clears ENABLE, commits weights and sets it
       again in 36 windows while CUs start, expects ERROR for commits made
       with ENABLE 1, and checks each of the 151 results against the model
       with weights no older than those committed before its CU was offered.
       Pass.
   * - R4
     - A reset used only synchronously leaves the stream ready outputs,
       ``split_valid`` and ``ahb_hreadyout`` at their old values for three
       cycles after the pin falls, and the first AHB transfer after reset is
       lost.
     - serious
     - Reset synchronizers that assert at once, port flops reset
       asynchronously from them, and an AHB front end reset by the pin that
       accepts the first transfer.
     - ``+test=resets`` checks the ready outputs and ``split_valid`` low
       2 ps after ``core_rst_n`` falls and ``ahb_hreadyout`` high 2 ps after
       ``fabric_rst_n`` falls, and posts a register write during a fabric
       reset that must take effect as the first transfer after it. Pass.
   * - R5
     - Read pointers driven by the descriptor's size hang the rings when the
       descriptor is too large, shift every later CU when it is too small, and
       hang on a missing ``_last``.
     - serious
     - Each ring moves past its own stored last beat. A size mismatch sets the
       result's error bit and STATUS.MISMATCH. A CU is cut at 16 beats.
     - ``+test=malformed`` sends descriptors larger and smaller than their
       streams, unequal counts, a missing ``_last`` for 40 beats and cut
       CUs, each followed by good CUs whose results are checked, and reads
       STATUS.MISMATCH after each. Pass.
   * - R6
     - Flops behind lane clock gates miss the reset because the gates stay
       closed, so stale flags after power-up or scan give phantom results and
       every later split is one CU off.
     - serious
     - Every clock-gate enable is forced on during reset, and the minimum
       reset length counts the gated stages.
     - Every bench run starts with random inputs for 12 to 40 cycles before
       the first reset. The gate-level simulation of record 24 passes all
       eleven runs from three random initial states and from all ones. The
       four-state reset simulation of ``make check-reset``, run with the
       own checks of layout run 23, finds no unknown control output in the
       RTL or the synthesized netlist. All pass.
   * - R7
     - Three 23-bit compare-exchange layers a cycle need about 750 ps at SS,
       and a six-layer merge recurrence makes an 8x8 CU rank in 12 cycles,
       not 8.
     - serious
     - The rank unit takes two layers a cycle with no recurrence, a depth-9
       sort per group, pairwise merges and a final merge keeping 32. The
       schedule's latency is 20 cycles against the bound of 21.
     - Sign-off timing at SS gives the rank paths +26.4 ps of setup slack
       (worst path +21.2 ps, in a lane). The RTL assertion on the latency
       bound of 21 holds in every bench run, and ``+test=chain`` checks each
       result against the latency bound at the ports. No run measures the
       latency itself. Pass.
   * - R8
     - With read priority on single-port macros, a writer to the bank being
       read waits for the whole CU, so a 64x64 and 8x8 pair takes 80 cycles,
       not 72.
     - minor
     - The two macros of a bank are interleaved on the beat address's lowest
       bit, so a writer gets every other cycle.
     - ``+test=mixed`` runs 24 pairs of a 64x64 and an 8x8 CU and measures
       72.00 cycles a pair. Pass.
   * - R9
     - Two CTUs of 8x8 CUs were promised, but 513 waiting CUs need 1026 beats
       against 1024.
     - minor
     - The capacity is stated as 1024 beats a ring, with the ready falling
       when the bank for the next beat is full.
     - ``+test=full`` fills each ring with 8x8 and with 64x64 CUs and
       measures 1026 beats accepted before the ready stays low (1024 to
       1028 allowed), and 8 descriptors queued. Pass.
   * - R10
     - A LANES value from 9 to 15 gives some lanes 5 or 6 modes, which need
       more than 256 weight words, so 20 to 24 weight SRAMs.
     - minor
     - LANES is 8 or 16.
     - Synthesis at 16 lanes gives 84,152 standard cells, 28 SRAMs and
       18,743 registers (netlist 4). At 8 lanes ``make synth PRODUCT=l8``
       gives 64,416 standard cells, 28 SRAMs and 14,800 registers, and the
       derivative's bench (``make bench PRODUCT=l8``) passes all eleven runs
       with 16 and 64 cycles per 8x8 and 32x32 CU (record 31). Pass.
   * - R11
     - A descriptor queue in the west strip, 345 um from its east port,
       misses the 355 ps port budget by 70 to 155 ps.
     - minor
     - The descriptor queue and the sequencer sit in the east strip beside the
       port.
     - Sign-off timing at SS gives the ``desc_*`` inputs +32.2 ps and
       ``desc_ready`` +147.8 ps of slack. Pass.
   * - R12
     - A byte write to an upper half commits inactive byte lanes, and an upper
       half after a rejected lower half commits the previous word's lower
       half.
     - minor
     - Only 32-bit accesses are legal, and an upper half commits only with
       the same word's lower half held. Anything else gets ERROR.
     - ``+test=ahb`` sends every illegal size and alignment (ERROR, nothing
       changes), narrow and misaligned writes between the halves of a word
       (ERROR, the held lower half still commits), and upper halves for a
       word other than the held one (ERROR). Pass. A rejected lower half
       followed by its own upper half is not run as such.
   * - S1
     - A core reset during a waiting weight write forces ``ahb_hreadyout``
       high, so the access ends OKAY although the word was never written.
     - serious
     - Only ``fabric_rst_n`` forces ``ahb_hreadyout`` high. The slave sees
       the core reset through a synchronizer and ends the access with the
       two-cycle ERROR response.
     - ``+test=resets`` asserts a core reset in each of 26 fabric cycles
       of a commit, reads the word back, and requires the new value after an
       OKAY and the old or new value after an ERROR. Pass.
   * - S2
     - After a core reset in mid-traffic, sources that simply resume pair
       prediction 21 with reconstruction 13 and descriptor 15, all of equal
       size, so no error is flagged.
     - serious
     - No fix in hardware, because ``_last`` carries no CU identity. The
       interface requires the sources and the result consumer to restart with
       a core reset, so the first inputs after it belong to one CU.
     - ``+test=resets`` asserts 64 core resets at offsets of 0 to 63 cycles
       into traffic, restarts the sources and the consumer, offers a new
       batch from inside the reset, and checks every later result. Pass.
       Sources that resume without restarting break the interface's rule
       and are not run.
   * - S3
     - A fabric reset just after a commit's request clears the held address
       and data while the core still sees the request, and it writes a
       mixture of old and cleared bits, possibly to another word.
     - serious
     - Handshake payload registers are not reset and are held until the
       other side's synchronizer has drained. The minimum reset lengths
       include that time.
     - ``+test=resets`` asserts a fabric reset in each of 26 fabric cycles
       of a commit and both resets at six offsets, and requires the old or
       new word. The sign-off crossing check finds 185 crossings, all with a
       listed scheme. Both pass.
   * - S4
     - Port delays timed from the clock pin ignore the neighbours' insertion
       delay, so a 500 ps input path passes here and fails in the decoder,
       and the output budget shrinks to 23 ps.
     - serious
     - Port delays count from the mean clock arrival at the registers, which
       models the neighbours on the shared trunk, and port registers are held
       within 30 ps of that mean.
     - Sign-off timing of every port at SS, TT and FF against budgets placed
       at the mean register arrival passes. The 886 ``core_clk`` port
       registers lie within 11.0 ps of the mean at every corner.
   * - S5
     - A 64x64 CU with 17 prediction beats is cut to 16, so the stored counts
       agree and the result carries error 0 while a beat-counting model
       expects 1.
     - serious
     - A cut flag is stored with the 16th beat, and a cut always sets the
       error bit and STATUS.MISMATCH.
     - ``+test=malformed`` sends a 64x64 descriptor with 17 prediction and
       16 reconstruction beats and expects error 1 and STATUS.MISMATCH. The
       result carries error 1. Pass.
   * - S6
     - Lower half of word A, lower half of word B, upper half of word A can
       commit A's upper half with B's lower half.
     - serious
     - Only the most recently accepted lower half is held, with its word
       address. An upper half for any other word gets ERROR and changes
       nothing.
     - ``+test=ahb`` writes the lower halves of two words, then the upper
       half of the first (ERROR) and of the second (OKAY), and reads both
       back. Pass.
   * - D1
     - Four 8x8 CUs of a 16x16 quad each wait on an earlier one's split. With
       eight lanes a dependent CU could then start only every 37 + T cycles,
       and the quad would average 26.5 + T/2 cycles a CU against 16.
     - serious
     - No change to the target. As in R1, the throughput figures hold when
       each CU's reconstruction is offered no later than its predictions.
       The specification states this condition for the derivative and gives
       its dependent-chain period as a figure.
     - ``+test=chain`` at eight lanes offers each reconstruction at the
       previous result (T = 0) and measures 42 cycles per 8x8 CU, on average
       and at worst, against the derivative's bound of 45 + T. The case's
       37 + T is the 16-lane bound. With eight lanes the period is 8 cycles
       longer, which does not change the fix. Pass.
   * - D2
     - A die goal of 64,700 um2 against an exact 62% outline of 64,587 um2
       leaves about 100 um2 of placed cells (1% of the cell area). A netlist
       change during closure could then make the 62% rule and the locked die
       incompatible.
     - serious
     - The outline is computed exactly from the eight-lane netlist (core
       351.648 um by 177.120 um, die 64,587 um2), and the locked die goal is
       65,000 um2, 0.6% above it.
     - The floorplan check of ``make checks PRODUCT=l8`` gives 62.0% and an
       aspect ratio of 1.96 on layout run 30. The goals check of record 31
       gives a die of 64,587 um2 against at most 65,000. Both pass.
   * - D3
     - The derivative's targets took over 8 and 32 cycles a CU from the
       16-lane block, which every eight-lane run would fail.
     - minor
     - The derivative has its own throughput (16 and 64 cycles) and latency
       (21 cycles) targets, and its locked limits carry 16 and 64.
     - ``+test=workload`` at eight lanes measures 16.00 and 64.00 cycles per
       8x8 and 32x32 CU, and the locked goals ``bench_cycles_per_cu8`` (at
       most 16) and ``bench_cycles_per_cu32`` (at most 64) pass in record 31.
   * - D4
     - The cell ceiling of 104,000 lies above what the die can hold at 62%
       (about 65,000 cells), so it can never fail before the outline does.
     - minor
     - No change. The ceiling is twice the eight-lane estimate and catches
       only a gross growth of the netlist. The die goal and the 62% rule
       bind first.
     - The size check of record 31 counts 64,416 standard cells against the
       ceiling of 104,000, and the floorplan check gives 62.0% on layout
       run 30. Both pass.
   * - D5
     - Both products would be handed off under the cell name
       ``illite_gpm`` with different outlines, pins and timing, so a library
       holding both keeps whichever it reads last.
     - minor
     - The derivative's views name the cell ``illite_gpm_l8`` in the GDS,
       LEF, Liberty, netlist, SPEF and constraints. The design is still
       elaborated and signed off as ``illite_gpm`` with LANES = 8.
     - ``make views PRODUCT=l8`` reads every view of layout run 30 back,
       checks the cell name in each and compares geometry and arcs with the
       signed-off layout. All 18 checks pass. ``make views-self-test`` fails
       on a view that keeps the old name. Pass.
   * - D6
     - A weight image laid out for the 16-lane block gives other splits on
       the derivative, so the function at the ports is not unchanged.
     - minor
     - Streams, descriptors and results behave alike, INFO gives the lane
       count, and the weight window's map follows it. The interface document
       gives both maps. A common map was not taken, because it changes the
       released RTL for no requirement.
     - The bench reads INFO and builds its weight image for the lane count
       it reads. All eleven runs pass at eight lanes in record 31, and
       ``+test=cases`` rebuilds the 16-lane images of the case files and
       returns the results given in them. Pass.
   * - D7
     - The SRAMs' fixed power draws about 11% more current at SS 0.63 V than
       at 0.7 V, while 3% of the supply falls to 18.9 mV, so a drop that
       passes at TT can miss at SS. The derivative depends more on the SRAMs.
     - minor
     - The drop is estimated at SS 0.63 V for both products and stated
       beside the sign-off figure, with its method, in the integration
       notes.
     - ``make drop-ss`` gives 1.69% on ``VDD`` and 1.90% on ``VSS`` at SS on
       layout run 26, and ``make drop-ss PRODUCT=l8`` gives 1.93% and 2.39%
       on layout run 30 with the activity of record 31, against 3%. At TT
       the estimate lies within 0.3 mV of records 27 and 31. Pass.
   * - E1
     - Spare flops clocked only from leaves of the core tree: a fix in the
       AHB-Lite slave that needs one more ``fabric_clk`` register would make an
       unlisted crossing, and a leaf behind a lane clock gate fails
       equivalence, since the gate is proved as an enable that the new register
       lacks.
     - serious
     - A used spare flop is clocked from a leaf of its own domain that the
       clock port reaches through buffers alone. Every east strip cluster holds
       a second flop for ``fabric_clk``, the specification counts the flops by
       region and domain, and a used flop takes its domain's synchronous reset
       through spare gates.
     - ``enable_clear`` takes ``spare_east_01_flop_fabric`` on leaf
       ``clknet_leaf_7_fabric_clk`` of layout run 39, set by the fabric reset
       through a spare NAND2. Its whole sign-off run (record 45), crossings and
       equivalence included, is in ``runs/43_metal_changes.rst``.
   * - E2
     - Spare grid over the store channels, lane channels and east strip only:
       an input register 2 um from the west edge lies about 29 um from the
       nearest cluster against a reach of 20 um.
     - serious
     - Clusters lie along every region that holds standard cells, the ingress
       strip and the middle row included.
     - ``make check-spares`` on the final layouts: no logic cell beyond 20 um
       of any kind (worst 17.7 um on layout run 39, 18.1 um on run 40). Its
       self-test fails on a copy with the lane 1 clusters removed. The first
       grid failed it on the derivative (20.5 um, ``runs/34_spare_cells.rst``).
       Pass.
   * - E3
     - A revision change mapped like a logic change rebuilds the bit's slice of
       the read multiplexer, and a plain detailed route moves neighbouring nets
       and clock trunks, which can reopen the insertion-delay check.
     - serious
     - A revision change moves the bit's net within its named tie pair. Only
       the touched nets are routed, with every other net held as special
       wiring.
     - ``revision_1`` reroutes one net on each product, with ``nets_rerouted``
       at most 1 and ``clock_tree`` frozen: whole sign-off run on the 16-lane
       block (record 43) and the logic, layout and timing groups on the
       derivative (record 44).
   * - E4
     - ECO tests without the function group pass an error in the changed RTL or
       a used spare flop without reset, and the power check runs the unpatched
       bench's workload.
     - serious
     - Each change is a patch of the RTL and of the bench, which checks the
       expected REVISION and the changed behaviour with a directed test, and
       its sign-off runs every group.
     - Both changes run the patched bench in their sign-off runs. The patched
       ``enable_clear`` bench fails on the unpatched RTL (65 errors in
       ``+test=resets``), and the ``revision_1`` bench reads INFO.REVISION 1.
   * - E5
     - Spares in the shared placement stage and REVISION in the shared RTL
       change both signed-off products, and an ECO started from the 1.1 layout
       has no spares and fails ``base_layers``.
     - serious
     - Release 1.2 is a new base layout of both products, signed off in full
       with ``--record`` and ``--release``. Release 1.1 stays buildable from its
       commit, and every ECO starts from the 1.2 layouts.
     - Layout runs 39 and 40 with pins, outline and grid equal to release 1.1's:
       whole sign-off runs records 41 and 42, SIGNOFF PASS, and the release
       runs given in the README.
   * - P1
     - A template SRAM's ``ce`` is a cone of about nine levels across the
       store, at +73.8 ps into the SRAM pin (record 41). A clock gate's enable
       is due about 53 ps earlier, which leaves about +21 ps, and nothing with
       a reset term.
     - serious
     - Withdrawn with the power plan. A later SRAM clock gate takes its enable
       straight from registers and is budgeted at the gate's clock pin.
     - None, since no SRAM clock gate is built.
   * - P2
     - A register gate that opens in reset, put on the handshake payload
       (``ack_rdata``, ``req_*``), reloads it at the first reset edge: a weight
       read finished before a core reset is answered OKAY with 0, and a fabric
       reset can send a write the fabric never issued.
     - serious
     - Withdrawn with the power plan. Registers that the specification keeps
       out of reset on a crossing are never gated with a reset term.
     - The resets run covers the design as it is, which gates none of them.
   * - P3
     - A new base layout that keeps REVISION 0 reads the same INFO as the base
       it replaces, and the ECO recipe drives only register D pins, so a clock
       gate's enable cannot be changed metal-only.
     - serious
     - A new base layout takes a new base number in REVISION bits 7 to 4, with
       the metal revision in bits 3 to 0, set by each product's design
       description. The specification states the ECO stage's limits.
     - The bench's INFO check on the release 1.3 layouts, which read REVISION
       0x10 (whole sign-off runs, records 54 to 56).
   * - P4
     - 28 free-running SRAM clocks at 1.345 pJ an edge come to 106 mW, more than
       the requirements' 54 mW for all SRAMs, so gating them meets any
       target while moving the requirements' figures by about 1 mW.
     - serious
     - The power plan is withdrawn. A later power target is set on the
       standard cells plus the requirements' SRAM figures, with the model's
       figure beside it.
     - None.
   * - P5
     - The four north-row template SRAMs lead by only 39 to 41 ps, and a gate
       in series would take ``u_ram_r_b0_a0``'s input hold at FF from +17.1
       ps to about -3 ps.
     - minor
     - Withdrawn with the power plan. A later SRAM gate replaces the buffer
       next to the pin, with that buffer's drive.
     - None.
   * - G1
     - The blend's row selection and three-row sum (``b_delta`` to
       ``blend_sum``) is -8.2 ps at 667 ps, so restructuring the cost tree alone
       leaves the lane class failing.
     - serious
     - The blend's three rows are summed in carry-save with one adder, and the
       lane stages are budgeted by the placed margin. A trial synthesis states
       their cell delays.
     - Trial synthesis at 667 ps (specification, Speed grades); the class list
       of layout run 51 at 667 ps, blend +38.5 ps and cost tree +31.6 ps; whole
       sign-off run at 667 ps, record 54.
   * - G2
     - Record 41 keeps the 40 worst endpoints a group, so classes below +42 ps
       at 709 ps are unknown, and other layouts put reconstruction and
       descriptor inputs 10 to 15 ps short at 667 ps. A register by the pin
       shortens neither the ``split_ready`` nor the ``desc_valid`` cone.
     - serious
     - The job starts with every ``core_clk`` endpoint of release 1.2 below
       +42 ps at 667 ps, by class (``make endpoints``). Failing port cones load
       one register at the pin, with the cycle changes stated in the
       interface. Port classes get 20 ps more placed margin.
     - Class lists of layout runs 48 (release 1.2 at 667 ps: 5,020 endpoints,
       43 failing) and 51 (77 endpoints below +42 ps, none below +31.6 ps, no
       port endpoint), in the run record of layout runs 48 to 53.
   * - G3
     - The functional constraints write 709 ps in four places, so a design
       description at 0.667 ns fails the constraint check, and synthesis and
       layout close at 709 ps.
     - serious
     - The period is one constraint variable, ``CORE_PERIOD_PS``, set per
       configuration and used by the clock, the crossing bounds and the reset
       bound. The 16-lane block is synthesized and laid out at 667 ps.
     - The sdc, constrained and exceptions checks of both grades on the one
       layout (records 54 and 55).
   * - G4
     - With REVISION set by a define in the design description, a change whose
       patch moves only the default leaves the netlist at 0x10, and there is no
       way to reach 0x11.
     - serious
     - A change folder may carry define overrides that the stage merges into
       its copy's description. ``revision_1`` sets 0x11, one bit.
     - ``make eco-metal ECO=revision_1`` on the release 1.3 16-lane layout: one
       net rerouted. Its whole sign-off runs read SIGNOFF PASS at 709 and
       667 ps (records 60 and 61) and on the derivative (record 62).
   * - G5
     - Every 16-lane metal change includes only the 709 ps limits, so a fix on
       spare cells could pass at 709 ps and miss at 667 ps.
     - serious
     - Each 16-lane change has a second configuration with the 1.5 GHz limits
       and the 667 ps constraints, and the stage's timing report gives both
       periods.
     - The stage's timing report of both changes at 709 and 667 ps, and their
       whole sign-off runs at both grades, each SIGNOFF PASS: ``revision_1``
       in records 60 and 61, ``enable_clear`` in records 63 and 64.

   * - T1
     - Mutant 30 of the 16-lane runs (29 of the derivative's), the compare of
       key bits 6 to 3 stuck at 0 in the element of sort layer 2, channel 3,
       survived every bench run of release 1.3. The only tie case gives every
       mode the same cost, so no element met two keys that agree above bit 6
       in the order that it has to swap, and the tie rule was not tested
       against a swap.
     - moderate
     - Bench case ``near_ties`` (``tests/cases``, run ``cases``): 224 CUs of
       8x8 and 32x32 whose costs tie or differ by one to a few LSBs, in
       orders that make every element of the sort, merge and keep networks
       swap keys that agree above bit 6, with each CU's index chosen where a
       fault in that compare changes the result.
     - ``make test-model`` checks the case's reach on a model of the networks
       and that the old tie case misses the fault. ``test=cases`` catches
       mutant 30 in the release 1.3.1 runs of records 66 and 67 and mutant 29
       in record 68.
   * - T2
     - STATUS.MISMATCH was lost when a core reset fell within about four core
       cycles of an errored result's transfer, or while the result waited in
       the output queue. The core reset cleared the source flop of the event
       toggle before the fabric side had sampled it, and the slave dropped an
       event that arrived while CORE_RESET was 1.
     - serious
     - The toggle takes the fabric reset through a reset synchronizer of its
       own on ``core_clk``, and the slave takes every event. New base layouts
       69 and 70.
     - ``test=resets`` checks six core resets next to an errored result and
       fails on the RTL of release 1.3.1 on both products. It passes in records
       71, 72 and 73, each SIGNOFF PASS.

Two budgets were found tight without a failing case. Insertion delay across the
360 um outline was estimated at 363 to 405 ps with OCV, so the clock tree uses
SLVT buffers. On layout run 23 it measures 172.6 to 290.6 ps at SS with OCV
(``make check-insertion``), against 380 ps. The lane field was estimated at 3.5
to 4 W/mm2, so the power grid has feed points every 20 um there and M9 straps
10.8 um apart. The first static drop analysis, on layout run 15, failed at 5.55%
on VDD and 4.39% on VSS in the M5 to M7 levels. The denser lower grid of layout
run 17 brought it to 1.69% and 2.05% (sign-off record 19), and on layout run 23
the drop is 1.65% on VDD and 1.70% on VSS against 3% (sign-off record 24).
