Integration notes
=================

``illite_gpm`` is delivered as one hard block for the decoder top. Signals are routed on M2 to
M7, and the supply grid uses M1 to M9 with the block's supply pins on M9. Ports, registers and
behaviour are defined in the interface document, and the construction of the block in the
specification. The delivered layout is run 26, which is layout run 23 with two buffers added on
the scan enable tree by a scripted repair and no other cell moved. Figures named for layout run 23
and its whole sign-off run, record 24, hold for run 26 unless a table names run 26 or record 27:
the sign-off of run 26 (record 27, SIGNOFF PASS) reads the same clock arrivals, functional port
skew and functional slack as record 24, with the power on the workload at 196.4 mW instead of
196.0 mW and the VDD drop at 11.5 mV instead of 11.6 mV. In the shift mode ``scan_en`` now reaches
18,551 ``core_clk`` port registers, which spread up to 21.6 ps from the mean at SS against the
shift mode's limit of 500 ps. The records are in ``runs/``.

Outline and pins
----------------

The die is 368.496 um by 190.080 um (70,044 um2). The core is inset by 2.16 um on every side,
364.176 um by 185.760 um. All 544 signal pins lie on the die edge.

.. list-table:: Pins by edge (``final.def`` of layout run 23)
   :header-rows: 1
   :widths: 12 48 24 16

   * - Edge
     - Ports
     - Layers
     - Count
   * - West
     - ``pred_*``, ``recon_*``
     - M4 207, M6 135
     - 342
   * - East
     - ``desc_*``, ``split_*``, ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - M4 98, M6 69
     - 167
   * - North
     - ``core_clk``, ``core_rst_n``
     - M7
     - 2
   * - South
     - ``scan_in``, ``scan_out`` on M5, ``scan_en`` on M7
     - M5 32, M7 1
     - 33
   * - Top
     - ``VDD``, ``VSS``
     - M9
     - 2

``core_clk`` sits at x = 182.096 um and ``core_rst_n`` at x = 186.384 um, either side of the
middle of the north edge. The prediction pins spread over the whole west edge, and the
reconstruction pins lie among them between y = 85.9 um and 104.6 um. On the east edge the
``split_*`` pins lie between y = 64.4 um and 72.0 um, ``fabric_clk`` at y = 46.0 um and
``fabric_rst_n`` at y = 40.5 um, while the AHB-Lite and descriptor pins spread along the edge.
The abstract LEF gives every pin's exact shape.

Blockages
---------

The abstract blocks M1 to M9 over the whole die, because the rails and straps of the block's own
grid occupy every metal layer. The top routes no wire over the block and reaches it only at the
edge pins and at the M9 supply pins.

Inside the block every SRAM has a halo of 1.08 um on each side that does not abut another SRAM or
the core edge, stacked weight SRAMs stand 0.576 um apart, and soft placement blockages 4.32 um
deep sit where the SRAM channels open onto the middle row. These keep-outs are internal and ask
nothing of the top.

Clocks
------

Both clock trees are built inside the block from SLVT buffers. The arrival of each clock at the
block's registers is given below from the pin. A register's arrival is taken midway between its
early and late arrival with the 5% OCV derate, as the sign-off timing reports it. SRAM clock
pins and clock gates are not counted. ``scripts/clock_arrivals.py`` reads these figures from a
sign-off run folder.

.. list-table:: Clock arrival at the registers (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - ``core_clk``
     - SS
     - 18,553
     - 238.0
     - 249.3
     - 271.0
   * - ``core_clk``
     - TT
     - 18,553
     - 184.2
     - 194.8
     - 212.1
   * - ``core_clk``
     - FF
     - 18,553
     - 155.1
     - 166.6
     - 181.8
   * - ``fabric_clk``
     - SS
     - 190
     - 91.4
     - 93.1
     - 94.3
   * - ``fabric_clk``
     - TT
     - 190
     - 68.7
     - 69.8
     - 70.7
   * - ``fabric_clk``
     - FF
     - 190
     - 56.8
     - 57.8
     - 58.5

The insertion delay of ``core_clk`` is limited to 380 ps at SS with OCV, SRAM clock pins
included. On layout run 23 it spans 172.6 ps (early path to the clock pin of the lane 15 weight
SRAM) to 290.6 ps (late path to a rank register), measured by ``make check-insertion``. The top
should balance its trunk to the block's mean register arrival at each corner and not to the
380 ps limit, which lies 131 ps beyond the mean at SS.

Port budgets count from the mean register arrival, so the registers on port paths are held close
to it. The sign-off clock check measures their largest distance from the mean.

.. list-table:: Port registers, largest distance from the mean arrival (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Sign-off limit (ps)
   * - ``core_clk``
     - 886
     - 11.0
     - 10.3
     - 10.5
     - 35.45
   * - ``fabric_clk``
     - 123
     - 1.7
     - 1.1
     - 1.0
     - 125

The specification's own target for ``core_clk`` is 30 ps.

Port timing
-----------

The budgets are those of ``constraints/func.sdc``, each the time that the top may take outside
the block, counted from the mean register arrival. Each stream budget applies to its ready output
too, and the result budget to ``split_ready``. The slack below is the block's worst at SS.

.. list-table:: Port budgets and slack at SS (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Input slack (ps)
     - Output slack (ps)
   * - ``pred_*``, ``pred_ready``
     - 250
     - +70.0
     - +251.4
   * - ``recon_*``, ``recon_ready``
     - 320
     - +27.1
     - +160.5
   * - ``desc_*``, ``desc_ready``
     - 355
     - +32.2
     - +147.8
   * - ``split_*``, ``split_ready``
     - 285
     - +79.2
     - +223.0
   * - ``ahb_*``
     - 1250
     - +569.5
     - +701.6

Hold is met at every corner. ``core_rst_n`` is asynchronous at the pin, and only its delay to the
reset synchronizer is bounded, to 709 ps.

Resets
------

Each reset pin must be held low for at least 25 ``core_clk`` cycles and at least 7 ``fabric_clk``
cycles, with both clocks running. The specification derives these lengths. ``fabric_rst_n`` must
be released just after a ``fabric_clk`` rising edge, as AHB-Lite's HRESETn is, and its release
is timed against ``fabric_clk`` with a budget of 250 ps. After a core reset the prediction,
reconstruction and descriptor sources and the result consumer must restart together, so that the
first transfers on the three streams belong to one CU.

Power
-----

``VDD`` and ``VSS`` are M9 pins made of the block's top straps, 1.6 um wide, 10.8 um apart on
each net and running the height of the core (y = 2.151 um to 187.929 um).

.. list-table:: Supply pins (``final.def`` of layout run 23)
   :header-rows: 1

   * - Net
     - Straps
     - x of first and last strap (um)
   * - ``VDD``
     - 33
     - 10.26 to 355.86
   * - ``VSS``
     - 34
     - 4.86 to 361.26

The top feeds each net at discrete points on these straps and never along a whole strap. The
drop analysis took ideal supplies at the points listed in ``signoff/feed_points.toml``, which
``scripts/feed_points.py`` generates from the routed DEF. The points lie on every strap, 20 um
apart over the lane field (14 straps per net, x = 166.9 um to 312.7 um) and 40 um apart
elsewhere, 221 points on ``VDD`` and 226 on ``VSS``. The drop figures below hold only when the
top reaches every one of these points.

.. list-table:: Static drop at TT, 0.7 V (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left of the 3% for the levels above
   * - ``VDD``
     - 1.65% (11.6 mV)
     - hold buffer at (2.4, 91.5) um, west edge
     - 1.35% (9.4 mV)
   * - ``VSS``
     - 1.70% (11.9 mV)
     - clock buffer at (85.3, 8.6) um, template store, south edge
     - 1.30% (9.1 mV)

The limit is 3% of the supply on each rail, and the drops of the levels add. The decoder top and
every level above it must therefore share the remainder in the last column.

.. list-table:: Power on the workload run, func mode, TT (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs, Liberty power
     - 110.2
   * - SRAMs, added estimate
     - 54.0
   * - Standard cells
     - 31.7
   * - Total
     - 196.0

The sign-off adds the value of ``[power.macro_mw]`` in ``signoff/illite_gpm.limits.toml`` to each
SRAM instance on top of the power that the kit's fakeram Liberty gives it. That value is the
specification's estimate of 2.5 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram_256x64``, 54.0 mW for the 28 SRAMs. The standard cells split into 7.9 mW for the clock
network, 12.1 mW for the registers and 11.7 mW for the logic. Leakage is 4.0 mW of the total. The
workload runs 15.7 us and takes 3,075 nJ. The activity comes from a simulation without cell
delays, so glitch power is left out.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. No chain crosses a clock domain, so
none needs a lockup latch. Every scan flop takes its scan input from the inverted output of the
flop before it, so a chain with an odd number of flops inverts its data.

.. list-table:: Scan chains (``scan_chains.txt`` of layout run 23)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Output
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1,236
     - as shifted in
   * - 2, 4, 6, 8, 10, 12, 14
     - ``core_clk``
     - 1,237
     - inverted
   * - 15
     - ``fabric_clk``
     - 183
     - inverted

The chains hold 18,730 flops. The 13 flops left off them have no scan twin in the library: the
four reset synchronizer flops, the four core port flops with an asynchronous reset and the five
flops of the AHB front end that ``fabric_rst_n`` resets directly. ``make check-scan`` shifted
2,086 bits through the chains of layout run 23 and found every chain as listed.

In the shift mode both clocks run at 10 ns, chains 0 to 14 shift on ``core_clk`` and chain 15 on
``fabric_clk``. The scan ports carry a budget of 3 ns each way against their domain's clock.
``scan_en`` is timed as an input in this mode, with the same budget against both clocks: the
tester must drive it no earlier than the mean register arrival and at most 3 ns after it, so that
its tree to the scan inputs' select pins and to the clock gates' test enables is checked at the
10 ns shift period. This covers the change from shift to capture and back in a stuck-at test,
whose capture edge comes at the shift period. A capture at the functional period is not covered.
In the functional mode ``scan_en`` must be 0, and the scan ports then carry the functional budget
of 250 ps.

The layout flow builds the scan enable tree with ``scan_en`` held at 0, so the release layout
(layout run 26) is layout run 23 with a scripted repair of that tree: two BUFx2 cells now drive
the seven scan inputs that hung on its first stages, one of which had missed hold at FF by 1.8 ps
in the shift mode (``runs/26_scan_enable_eco.rst``). No other cell moved.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the release layout, one
session for each mode and corner and a third for each corner's timing model.
``scripts/check_views.py`` then reads every view back and compares it with the routed layout and
with the block's own timing. The views of layout run 26 passed all 17 read-back checks (``make
views`` at commit ac8b63d, 3.7 minutes at 4 threads), and ``make views-self-test`` showed each
comparison failing on a damaged view (12 cases).

.. list-table:: Views of layout run 26
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Contents
     - Read back
   * - ``illite_gpm.gds``
     - layout, with the kit's cell layouts merged in and the SRAMs as their LEF abstracts
     - opened in KLayout, one top cell ``illite_gpm`` with the die as its bounding box, and
       identical to the GDS of the layout flow
   * - ``illite_gpm.lef``
     - abstract, pins on their layers, M1 to M9 blocked over the die
     - read with the kit's technology LEF, with the size of the die, every pin shape equal to
       the routed layout and a blockage on every routing layer
   * - ``illite_gpm.v``
     - netlist with the scan chains stitched
     - read at each corner, 250,185 instances as in the database, and identical to the netlist
       that the layout equivalence step proves against the RTL
   * - ``illite_gpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the routed block, one corner a file
     - read with the netlist, no partially annotated driver, and the drivers without parasitics
       drive no load
   * - ``illite_gpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner a file, each written in a session of its own
     - read by the timer with all 544 ports, and every arc (951 a corner) within 1 ps of the
       block's flat timing with its derates
   * - ``illite_gpm_func_SS.sdc`` to ``illite_gpm_shift_FF.sdc``
     - standalone constraints for each mode and corner, six files
     - every port timed again with each file, both checks, and none more than 0.1 ps more
       optimistic than with the project's constraints
   * - ``cell_report.rst``
     - cell list and Vt mix of the routed block
     - written by ``scripts/cell_report.py``, which fails on a cell off the approved list, an
       SLVT share over 28% or hold buffers over 7% of the cell area
   * - ``timing_arcs.txt``, ``port_slacks.txt``
     - every model arc and every port beside the flat timing, at each corner
     - written by the read-back
   * - ``views_check.txt``
     - the result of each read-back with its figures
     - written by the read-back

Timing models
~~~~~~~~~~~~~

Every arc of the timing models carries the block's on-chip variation as the block's own timing
applies it: 5% on cells and nets and 10% on the SRAMs, late on maximum times and early on minimum
times, with the capture clock derated the other way in setup and hold checks. The clock tree arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) carry it too. The models carry no clock
uncertainty. The writer derates setup, hold and period checks but not the clock-to-output and
clock tree arcs, so ``flow/views.tcl`` scales those afterwards (1.05 for late arcs and 0.95 for
early ones) and stops on any arc kind whose treatment it has not checked. The models are written
from the delivered functional constraints without ``set_driving_cell``, because a model otherwise
counts the driving cell of the clock port into every arc.

The top must therefore exclude the block instance from its own derate and apply its own clock
uncertainty. After its global ``set_timing_derate`` lines it sets a derate of 1.0 on the instance,
early and late, for ``-cell_delay`` and for ``-cell_check``. Nets and clock buffers outside the
block keep the top's derate. Without the exclusion the top derates the block's arcs a second time
(5% on every arc). The rule was tried in a scratch OpenROAD session with a small top at TT, which
reproduced the block's own slack on ``pred_valid`` exactly and on ``pred_ready`` within 0.3 ps.

.. list-table:: Model arcs against the flat timing, largest difference in ps (layout run 26)
   :header-rows: 1

   * - Corner
     - setup (401)
     - hold (400)
     - clock-to-output max (70)
     - clock-to-output min (70)
     - clock tree (8)
     - minimum period (2)
   * - SS
     - +0.07
     - +0.01
     - +0.81
     - -0.30
     - 0.00
     - +0.03
   * - TT
     - +0.04
     - -0.01
     - +0.44
     - -0.25
     - 0.00
     - +0.16
   * - FF
     - +0.04
     - 0.00
     - +0.38
     - -0.20
     - 0.00
     - +0.23

The arcs are compared at the ports' zero input slew and 5 fF load. The two minimum pulse width
arcs are not compared. ``core_rst_n`` appears as a recovery arc against ``core_clk`` and agrees
with the flat recovery check, but the top must still treat the pin as asynchronous. A path that
leaves the block and enters it again loses the block's clock reconvergence credit at the top and
so reads pessimistic there.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The project's ``constraints/func.sdc`` places each port budget at the mean register arrival
through a procedure of the sign-off installation, which measures the arrival in the session that
reads the file. The delivered constraints carry numbers instead, one file for each mode and
corner, so they stand alone and need neither that procedure nor the block's database. Each
delivered port delay counts from the ideal clock edge. It is the budget of
``constraints/func.sdc`` (or ``constraints/shift.sdc``) moved by the clock arrival at the
register nearest the mean arrival at that corner, added for an input and taken off for an output.
The late arrival serves an input maximum and an output minimum, the early arrival the other two.
Each port then takes the clock reconvergence credit of its own worst path (4.4 to 18.6 ps on the
outputs, none on the inputs), and the delay is rounded toward less slack. ``scan_en`` in the
shift files has a delay against each clock.

The read-back times every port with the delivered file and with the project's constraints, in both
modes at every corner and for both checks, and fails if a port reads more than 0.1 ps more
optimistic with the delivered file. On layout run 26 (1,084 port checks a file, 941 timed in the
functional mode and 943 in the shift mode) no port reads more than 0.001 ps apart in either
direction, so the delivered files carry no pessimism worth stating.

.. list-table:: Cell list (``cell_report.rst`` of layout run 26)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Cells off the approved list
     - 0
     - 0
   * - SLVT share of logic instances, clock cells included
     - 23.64%
     - at most 28%
   * - Hold buffers, share of the cell area
     - 3.31%
     - under 7%

.. list-table:: Vt mix (``cell_report.rst`` of layout run 26)
   :header-rows: 1

   * - Vt
     - Logic cells
     - Logic area
     - Clock cells
     - Clock area
   * - LVT
     - 30,962 (30.73%)
     - 38.31%
     - 45 (3.58%)
     - 7.70%
   * - RVT
     - 46,885 (46.53%)
     - 46.15%
     - 1 (0.08%)
     - 0.11%
   * - SLVT
     - 22,906 (22.73%)
     - 15.54%
     - 1,211 (96.34%)
     - 92.20%
   * - All
     - 100,753
     - 15,283.5 um2
     - 1,257
     - 261.6 um2

Clock cells are those that drive a clock net: tree buffers, SRAM clock buffers and clock gates.
Taps, fill and decaps are counted in neither column.

Known limits
------------

* The SRAM timing views are typical only and carry a derate of 10%, so every figure on a path
  that crosses an SRAM is an estimate. At SS the SRAM read data has +144.4 ps of setup slack and
  the SRAM inputs +53.2 ps, and at FF the SRAM inputs have +24.2 ps of hold slack.
* Power and the static drop rest on the estimated SRAM power.
* ASAP7 has no LVS deck. The sign-off LVS traces the GDS's metal and vias to the cell pins and
  extracts no device, and the SRAMs are black boxes taken as their LEF pins.
* The sign-off DRC ran its deck on 148 of the die's 740 windows, and 148,599 markers in 17 rules
  that the kit's own blocks also break were not judged.
* One set of RC rules serves the slow and the fast corner, so the extracted wire capacitance is
  the same (181.3 pF) at both.
* The SRAM clocks aim 60 ps before the mean register arrival and reach 39.9 to 61.9 ps at SS.
  Six lead by less than 50 ps, the least being ``u_store.u_ram_p0_b0_a0`` at the north edge
  (39.9 ps) and the weight SRAMs of lanes 10 and 11 (44.7 and 46.9 ps). In layout run 17
  (sign-off record 19) four SRAMs led by only 2 to 21 ps. In run 23 those four and four more
  take a farther tap of the tree through a ``BUFx16f``.
