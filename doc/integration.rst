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

Release 1.2 delivers new base layouts of both products, with spare cells and the metal revision
field INFO.REVISION (0 in both): layout run 39 for ``illite_gpm`` and layout run 40 for
``illite_gpm_l8``. Outline, pins, supply grid and limits are those of release 1.1 (the PINS and
SPECIALNETS sections of the DEFs are equal to release 1.1's), and the function at the ports is
unchanged apart from INFO.REVISION. The figures of release 1.2 are given in `Release 1.2`_. The other
sections keep the figures of the runs that they name.

Release 1.1 adds the eight-lane derivative ``illite_gpm_l8``, a hard block of its own that is built
from the same RTL with LANES = 8. Its outline, pins, clocks, port slack, power and views are given
in `Eight-lane derivative`_, from layout run 30 and its whole sign-off run, record 31. The other
sections describe the 16-lane block unless they name the derivative.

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

Static drop at SS
~~~~~~~~~~~~~~~~~

The sign-off run takes the drop at TT only. Because the SRAMs' power is fixed, their current rises
by 11% at SS 0.63 V, while 3% of that supply is only 18.9 mV. ``make drop-ss`` therefore estimates
the drop at SS as well, with TT beside it to compare with the sign-off figures. The estimate solves
the routed grid with the same M9 feed points as the sign-off run, each a square of its strap's
width held at the corner's supply. Standard cells take the power that the timer gives them with
the corner's Liberty and the extracted parasitics, and the toggle rate and duty of every pin come
from the workload simulation of the product's own sign-off run. Each SRAM draws its model's power
on the workload plus its specified power, as the sign-off run counts them, and its current is that
power divided by the supply. M8 and M9 take M7's resistance per square.

.. list-table:: Static drop, 16-lane block (layout run 26)
   :header-rows: 1

   * - Source
     - Corner
     - Power (mW)
     - ``VDD``
     - ``VSS``
   * - Sign-off record 27
     - TT 0.7 V
     - 196.4
     - 1.65% (11.5 mV)
     - 1.70% (11.9 mV)
   * - ``make drop-ss``
     - TT 0.7 V
     - 196.5
     - 1.68% (11.8 mV)
     - 1.73% (12.1 mV)
   * - ``make drop-ss``
     - SS 0.63 V
     - 193.2
     - 1.69% (10.7 mV)
     - 1.90% (12.0 mV)

.. list-table:: Static drop, eight-lane derivative (layout run 30)
   :header-rows: 1

   * - Source
     - Corner
     - Power (mW)
     - ``VDD``
     - ``VSS``
   * - Sign-off record 31
     - TT 0.7 V
     - 194.1
     - 1.88% (13.2 mV)
     - 2.19% (15.3 mV)
   * - ``make drop-ss PRODUCT=l8``
     - TT 0.7 V
     - 194.1
     - 1.90% (13.3 mV)
     - 2.19% (15.3 mV)
   * - ``make drop-ss PRODUCT=l8``
     - SS 0.63 V
     - 190.3
     - 1.93% (12.2 mV)
     - 2.39% (15.1 mV)

At TT the estimate lies within 0.3 mV of the sign-off figures on the 16-lane layout and within
0.2 mV on the eight-lane layout. At SS the drop over the SRAMs rises by 11% (on layout run 26,
``VDD`` from 4.6 to 5.1 mV at the lane 1 weight SRAM). The worst points of both rails are standard
cells, however, whose power falls at SS, so the worst drop in millivolts is lower at SS and in
percent slightly higher. On the 16-lane layout they are cells at the die edge. On the eight-lane
layout the estimate finds the same worst cells as record 31 at both corners, ``rebuffer4193`` at
(15.66, 79.65) um on ``VDD`` and ``clkbuf_leaf_0_core_clk`` at (147.69, 96.12) um on ``VSS``.
Both products stay under 3% at SS. The derivative's ``VSS`` leaves 0.61% (3.8 mV) of the SS
supply for the levels above, against 0.81% (5.7 mV) at TT.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. No chain crosses a clock domain, so
none needs a lockup latch. Every scan flop takes its scan input from the inverted output of the
flop before it, so a chain with an odd number of flops inverts its data.

.. list-table:: Scan chains (``scan_chains.txt`` of layout run 69)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Output
   * - 0 to 13
     - ``core_clk``
     - 1,238
     - as shifted in
   * - 14
     - ``core_clk``
     - 1,239
     - inverted
   * - 15
     - ``fabric_clk``
     - 183
     - inverted

The chains hold 18,754 flops. The 15 flops left off them have no scan twin in the library: the
six reset synchronizer flops, the four core port flops with an asynchronous reset and the five
flops of the AHB front end that ``fabric_rst_n`` resets directly. ``make check-scan`` shifted
2,094 bits through the chains of layout run 69 and found every chain as listed.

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

``make views`` writes the hand-off views into ``build/views`` from the release layout, and ``make
views PRODUCT=l8`` writes those of the derivative into ``build/l8/views``, one session for each
mode and corner and a third for each corner's timing model. Every view carries the product's cell
name, ``illite_gpm`` or ``illite_gpm_l8``, in its GDS top cell, LEF macro, Liberty library and cell,
netlist module, SPEF design and ``current_design``, and every file name starts with it. The
derivative's layout keeps the design's name ``illite_gpm``, and only its views are renamed, so
that a library can hold both products.

``scripts/check_views.py`` then reads every view back, checks the cell name in each, and compares
it with the routed layout and with the block's own timing. The views of layout run 26 and those of
layout run 30 each pass all 18 read-back checks: the names, the GDS, the abstract, and the
netlist, parasitics, constraints of both modes and timing model at each corner. ``make
views-self-test`` shows each comparison failing on a damaged view, among them views that keep the
other product's cell name. The table names the 16-lane files, and the derivative's carry
``illite_gpm_l8`` in place of ``illite_gpm``.

.. list-table:: Views of layout run 26 (16 lanes) and layout run 30 (eight lanes)
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Contents
     - Read back
   * - ``illite_gpm.gds``
     - layout, with the kit's cell layouts merged in and the SRAMs as their LEF abstracts
     - opened in KLayout, one top cell with the product's name and the die as its bounding box.
       The 16-lane GDS is identical to that of the layout flow, and the derivative's holds the
       same cells and shapes under its renamed top cell.
   * - ``illite_gpm.lef``
     - abstract, pins on their layers, M1 to M9 blocked over the die
     - read with the kit's technology LEF, with the size of the die, every pin shape equal to
       the routed layout and a blockage on every routing layer
   * - ``illite_gpm.v``
     - netlist with the scan chains stitched
     - read at each corner, 250,185 instances (204,811 on the derivative) as in the database,
       and identical to the netlist that the layout equivalence step proves against the RTL,
       apart from the derivative's module name
   * - ``illite_gpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the routed block, one corner a file
     - read with the netlist, no partially annotated driver, and the drivers without parasitics
       drive no load
   * - ``illite_gpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner a file, each written in a session of its own
     - read by the timer with all 544 ports, and every arc compared with the block's flat timing
       at every entry of its tables, as `Timing models`_ describes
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

The read-back compares every arc with the block's flat timing at every entry of its tables. The
model session times the block at 64 points (i, j). At each point every clock port takes the i-th
of the slew indices that its arcs use, and every other input and every output takes the j-th of
its own slew or load indices, a shorter list keeping its last value. Because a port's arcs depend
only on its own slew or load and on the slew of its clock, these points read every entry of every
setup, hold and clock-to-output table on its indices. The clock tree, minimum period and pulse
width arcs depend on the clock slew alone and are read at each of its eight indices. The check
fails on a table entry that no point reads, on a comparison more than 0.1 ps optimistic and on one
more than 1 ps pessimistic. A model value is optimistic when it is smaller than the flat value on
setup, hold, period, pulse width and the maximum clock-to-output and clock tree arcs, and when it
is larger on the minimum ones.

.. list-table:: Model arcs against the flat timing on a rebuild of release 1.1's layout, in ps
   :header-rows: 1

   * - Product
     - Corner
     - Worst optimism
     - Largest pessimism
     - Corrected arcs
     - Largest optimism before correction
   * - ``illite_gpm``
     - SS
     - 0.009 (``recon_ready``, clock-to-output max)
     - 0.937 (``ahb_hrdata[12]``, clock-to-output max)
     - 401 setup
     - 1.886 (``split_ready``)
   * - ``illite_gpm``
     - TT
     - 0.007 (``ahb_hsize[0]``, hold)
     - 0.501 (``ahb_hrdata[25]``, clock-to-output max)
     - 401 setup
     - 1.748 (``pred_data[2]``)
   * - ``illite_gpm``
     - FF
     - 0.005 (``split_data[3]``, clock-to-output min)
     - 0.426 (``ahb_hrdata[24]``, clock-to-output max)
     - 401 setup, 1 hold
     - 1.763 (``pred_data[2]``)
   * - ``illite_gpm_l8``
     - SS
     - 0.012 (``ahb_hrdata[17]``, clock-to-output min)
     - 0.870 (``ahb_hrdata[12]``, clock-to-output max)
     - 401 setup, 1 clock-to-output
     - 0.262 (``fabric_rst_n``)
   * - ``illite_gpm_l8``
     - TT
     - 0.006 (``ahb_hrdata[12]``, clock-to-output min)
     - 0.905 (``ahb_hrdata[0]``, clock-to-output max)
     - 401 setup
     - 0.265 (``fabric_rst_n``)
   * - ``illite_gpm_l8``
     - FF
     - 0.005 (``split_data[0]``, clock-to-output min)
     - 0.400 (``ahb_hrdata[0]``, clock-to-output max)
     - 401 setup
     - 0.272 (``fabric_rst_n``)

Each corner holds 949 arcs (401 setup, 400 hold, 70 clock-to-output of each kind, four clock tree,
two period and two pulse width arcs), about 60,300 comparisons and 110,000 table entries. The
largest pessimism is the model writer's own, on clock-to-output arcs that no correction touched.

The model writer understates how much some setup constraints grow with the input slew of the data
pin, most where a port drives a long wire and a rebuffer, and the shortfall does not grow linearly
with the slew. ``flow/views.tcl`` therefore compares the written model with the flat timing at the
same 64 points before it delivers it. An arc that reads more than 0.02 ps optimistic at any point
has its tables written again on the indices of the points, and each entry that reads optimistic is
raised to the flat timing, rounded up to 0.001 ps. The other entries keep the written value. A
raised entry is thus at most 0.001 ps pessimistic, and the correction never makes an entry more
pessimistic than the written one. Each corrected arc notes how many of its points were raised and
the largest shortfall, and the list of corrections is kept as ``reports/corrections_SS.txt`` (and
``_TT``, ``_FF``) in the views folder. The read-back fails when that list and the notes differ.

The pulse width arcs hold the pulse that a clock port needs, for the high and the low pulse: the
port's pulse width less the worst pulse width slack of the clock's register and macro pins. The
model writer leaves out the clock reconvergence credit that the block's own timing gives these
checks, so the arcs read pessimistic by that credit, at most 25.6 ps on ``illite_gpm`` and 26.1 ps
on ``illite_gpm_l8`` (``core_clk``, high pulse, SS, largest slew) on a rebuild of release 1.1's
layout. The read-back limits their optimism against the flat timing with the credit and their
pessimism against the flat timing without it, which they meet within 0.005 ps.

The models of release 1.1 carry an earlier correction that was linear in the slew and was checked
at four points only. Compared at every entry on a rebuild of release 1.1's layout, the 16-lane
model of that kind reads ``pred_data[2]`` 0.67 ps optimistic at 20 ps of data slew and 11.5 ps
pessimistic at the largest slew, and fails the check.

``core_rst_n`` appears as a recovery arc against ``core_clk`` and agrees with the flat recovery
check, but the top must still treat the pin as asynchronous. A path that leaves the block and
enters it again loses the block's clock reconvergence credit at the top and so reads pessimistic
there.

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
optimistic with the delivered file. On layout runs 26 and 30 (1,084 port checks a file, 941
timed in the functional mode and 943 in the shift mode) no port reads more than 0.001 ps apart in
either direction, so the delivered files carry no pessimism worth stating.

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

Eight-lane derivative
---------------------

``illite_gpm_l8`` is laid out by the same scripts as the 16-lane block on a smaller outline, which
the specification derives. Its ports, registers, budgets, reset rules and supply pin layers are
those of the 16-lane block. INFO and the weight window's map differ, as the interface document
describes. The delivered layout is run 30, signed off in record 31 (SIGNOFF PASS, 29 checks). As
in the 16-lane block, the scan enable tree was repaired by script after routing: one ``BUFx2`` was
added before the SE pin of ``u_store.request_valid``, whose slack at FF went from 5.8 ps to
27.8 ps, and no other cell moved.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 355.968 um by 181.440 um (64,587 um2). The core is inset by 2.16 um on every side,
351.648 um by 177.120 um. All 544 signal pins lie on the die edge, on the same edges and layers as
in the 16-lane block.

.. list-table:: Pins by edge (``final.def`` of layout run 30)
   :header-rows: 1
   :widths: 12 48 24 16

   * - Edge
     - Ports
     - Layers
     - Count
   * - West
     - ``pred_*``, ``recon_*``
     - M4 199, M6 143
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

``core_clk`` sits at x = 175.824 um and ``core_rst_n`` at x = 180.176 um, either side of the
middle of the north edge. The prediction pins spread over the whole west edge. Note that the
reconstruction pins lie among them near the south end, between y = 2.8 um and 14.2 um, and not
in the middle of the edge as on the 16-lane block. On the east edge the ``split_*`` pins lie
between y = 48.3 um and 52.4 um, ``fabric_clk`` at y = 82.3 um and ``fabric_rst_n`` at
y = 84.0 um, while the AHB-Lite and descriptor pins spread along the edge. The abstract covers M1
to M9 over the whole die, as on the 16-lane block.

The supply straps keep the 16-lane block's width and pitch and run from y = 2.151 um to
179.289 um. The drop figures hold only when the top reaches every feed point of
``signoff/feed_points_l8.toml`` (178 on ``VDD`` and 187 on ``VSS``).

.. list-table:: Supply pins (``final.def`` of layout run 30)
   :header-rows: 1

   * - Net
     - Straps
     - x of first and last strap (um)
   * - ``VDD``
     - 32
     - 10.26 to 345.06
   * - ``VSS``
     - 33
     - 4.86 to 350.46

Clocks
~~~~~~

The arrivals are taken as for the 16-lane block.

.. list-table:: Clock arrival at the registers (layout run 30, sign-off record 31)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - ``core_clk``
     - SS
     - 14,610
     - 229.3
     - 241.2
     - 261.0
   * - ``core_clk``
     - TT
     - 14,610
     - 178.6
     - 188.6
     - 205.0
   * - ``core_clk``
     - FF
     - 14,610
     - 152.3
     - 161.7
     - 177.4
   * - ``fabric_clk``
     - SS
     - 190
     - 95.3
     - 96.5
     - 97.7
   * - ``fabric_clk``
     - TT
     - 190
     - 74.9
     - 76.2
     - 77.2
   * - ``fabric_clk``
     - FF
     - 190
     - 64.5
     - 65.8
     - 66.9

The insertion delay of ``core_clk`` spans 154.5 ps to 280.3 ps at SS with OCV against the limit of
380 ps (``make checks PRODUCT=l8`` on layout run 30). The top should balance its trunk to the mean
register arrival, and the limit lies 138.8 ps beyond it at SS. The clock slew is at most 30.0 ps
at TT against 60 ps (record 31).

.. list-table:: Port registers, largest distance from the mean arrival (layout run 30, sign-off record 31)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Sign-off limit (ps)
   * - ``core_clk``
     - 883
     - 8.5
     - 7.9
     - 8.9
     - 35.45
   * - ``fabric_clk``
     - 124
     - 1.2
     - 1.0
     - 1.0
     - 125

Port timing
~~~~~~~~~~~

The budgets are those of the 16-lane block, from the same ``constraints/func.sdc``. On the
derivative the input ports carry the block's worst setup paths at SS. The table gives the worst
setup path of each interface from the worst paths of record 31 (``make paths PRODUCT=l8`` on its
run folder), which keep the 40 worst endpoints of each path group.

.. list-table:: Port budgets and worst setup slack at SS (layout run 30, sign-off record 31)
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Worst slack (ps)
     - Port of that path
   * - ``pred_*``, ``pred_ready``
     - 250
     - +31.8
     - ``pred_last`` (input)
   * - ``recon_*``, ``recon_ready``
     - 320
     - +30.3
     - ``recon_valid`` (input)
   * - ``desc_*``, ``desc_ready``
     - 355
     - +28.8
     - ``desc_valid`` (input)
   * - ``split_*``, ``split_ready``
     - 285
     - +35.6
     - ``split_ready`` (input)
   * - ``ahb_*``
     - 1250
     - +555.3
     - ``ahb_hrdata[0]`` (output)

The stream and result outputs do not reach those 40 endpoints. Their worst is ``recon_ready`` at
+136.3 ps (record 31), so every other output of the ``core_clk`` interfaces has at least that
slack. Hold is met at every corner, the worst being +7.1 ps at FF inside the lane field. In the
shift mode ``scan_en`` has +5.66 ns of setup slack at SS.

Power
~~~~~

.. list-table:: Static drop at TT, 0.7 V (layout run 30, sign-off record 31)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left of the 3% for the levels above
   * - ``VDD``
     - 1.88% (13.2 mV)
     - ``rebuffer4193`` at (15.66, 79.65) um, west edge
     - 1.12% (7.8 mV)
   * - ``VSS``
     - 2.19% (15.3 mV)
     - ``clkbuf_leaf_0_core_clk`` at (147.69, 96.12) um, template store
     - 0.81% (5.7 mV)

The derivative's drop at SS 0.63 V is given with the 16-lane block's in `Static drop at SS`_.

.. list-table:: Power on the workload run, func mode, TT (layout run 30, sign-off record 31)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs, Liberty power
     - 110.3
   * - SRAMs, added estimate
     - 54.0
   * - Standard cells
     - 29.8
   * - Total
     - 194.1

The 28 SRAMs take the same added estimate as in the 16-lane block. The standard cells split into
6.8 mW for the clock network, 11.6 mW for the registers and 11.4 mW for the logic. Leakage is
3.9 mW of the total. The workload runs 18.5 us and takes 3,594 nJ.

Scan and cells
~~~~~~~~~~~~~~

Sixteen chains hold 14,811 of the 14,826 registers, the longest chain 976 flops, and ``make
checks PRODUCT=l8`` shifted a pattern through every chain of layout run 70. The other 15 registers
are on no chain. The scan ports and ``scan_en`` take the same budgets in both modes as on the
16-lane block.

The cell list and Vt mix of layout run 70 are in ``doc/cell_report_l8.rst``: no cell off the
approved list, an SLVT share of 18.59% of the logic instances (limit 28%) and hold buffers at
3.64% of the cell area (limit 7%). The views are described in `Views`_ together with the 16-lane
block's.

Limits of the derivative's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM clocks lead the mean register arrival by 17.4 ps to 75.1 ps at SS (worst paths of
  record 31). The least lead is
  that of ``u_store.u_ram_p0_b0_a0`` (17.4 ps), whose read data keeps +210.5 ps of setup slack at
  SS and whose inputs keep +120.4 ps at SS and +33.2 ps of hold slack at FF.
* The sign-off DRC of record 31 ran its deck on 137 of the die's 684 windows, and 130,843 markers
  in 17 rules that the kit's own blocks also break were not judged.
* The RTL comparison of record 31 proves the next state of 14,704 of the 14,800 registers. The
  remaining 96 of its 47,322 compare points rest on 64 random runs of 20,000 cycles.
* The other limits of the 16-lane block (typical SRAM timing views, estimated SRAM power, LVS
  without devices, one set of RC rules) apply as they stand.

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

Release 1.2
-----------

Figures of the layouts
~~~~~~~~~~~~~~~~~~~~~~

The two layouts of release 1.2 keep release 1.1's outline, pins and grid, so the pin tables above
hold for them. Their timing, clock and power figures are these.

.. list-table:: Layout runs 39 and 40 (records 41 and 42)
   :header-rows: 1

   * - figure
     - ``illite_gpm``
     - ``illite_gpm_l8``
   * - setup slack at SS, TT, FF (ps)
     - +21.2, +123.0, +163.5
     - +22.2, +116.4, +162.8
   * - hold slack at SS, TT, FF (ps)
     - +21.5, +14.3, +7.5
     - +30.4, +16.1, +7.8
   * - shift setup at SS (ns)
     - +4.58
     - +5.29
   * - mean ``core_clk`` register arrival at SS (ps)
     - 261.6
     - 241.4
   * - port registers' spread from the mean (ps)
     - 22.8
     - 18.5
   * - ``core_clk`` insertion at SS with OCV (ps, ``make check-insertion``)
     - 179.2 to 302.3
     - 117.8 to 279.2
   * - power on the workload at TT (mW)
     - 195.7
     - 194.0
   * - static drop at TT, sign-off (VDD, VSS)
     - 1.95%, 1.90%
     - 1.89%, 2.01%
   * - static drop at SS 0.63 V, own estimate (VDD, VSS)
     - 1.99%, 2.09%
     - 1.96%, 2.22%

The timing models and constraints of both layouts are read back by ``make views`` (18 checks pass
on each), and the worst paths and SRAM timing are in ``doc/worst_paths.rst`` and
``doc/worst_paths_l8.rst``. Spare cells add no pin and no supply connection beyond the rails, and
draw only leakage.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

Each layout holds spare cells in clusters no more than 20 um from any logic cell
(the specification gives their kinds and counts), and INFO.REVISION is driven by
one pair of tie cells per bit. A later fix or revision is made as a metal-only
change of the release layout with ``make eco-metal ECO=NAME`` (``PRODUCT=l8``
for the derivative). It keeps every cell in its place, so the integrator
receives a new GDS whose base layers equal the release's and whose metal and
via layers differ only on the rerouted nets, together with the netlist and the
parasitics of the changed layout. Pins, outline and abstract stay as released.
The change's record in ``runs/`` lists the nets rerouted, the spares used and
the slack before and after, and INFO.REVISION reads the revision that the
change sets, so software can tell the revisions apart. The stage ends with the
changed layout's hand-off views under the product's cell name (GDS, LEF,
Liberty, netlist, parasitics and constraints, one functional file per grade),
read back by the same views check as the release's.


Release 1.3
-----------

Release 1.3 delivers one 16-lane layout (run 51) for both speed grades and the derivative's layout
run 53, with the outlines and pins of release 1.2. The integrator times the 1.5 GHz part with the
``illite_gpm_func_667_CORNER.sdc`` constraints of the hand-off views and the 1.41 GHz part with
``illite_gpm_func_CORNER.sdc``; GDS, LEF, Liberty, netlist and parasitics are shared.

.. list-table:: Layout runs 51 and 53 (records 54, 55 and 56)
   :header-rows: 1

   * - figure
     - ``illite_gpm`` (709 ps)
     - ``illite_gpm_1500`` (667 ps)
     - ``illite_gpm_l8``
   * - setup slack at SS, TT, FF (ps)
     - +73.6, +169.6, +199.9
     - +31.6, +127.6, +157.9
     - +31.2, +153.5, +197.1
   * - hold slack at SS, TT, FF (ps)
     - +16.4, +11.6, +5.8
     - the same
     - +26.6, +16.5, +7.5
   * - mean ``core_clk`` register arrival at SS, TT, FF (ps)
     - 253.3, 197.6, 168.6
     - the same
     - 240.5 at SS
   * - port registers' spread from the mean at SS (ps)
     - 17.3
     - 17.3
     - 15.8
   * - ``core_clk`` insertion at SS with OCV (ps, ``make check-insertion``)
     - 163.2 to 295.1
     - the same
     - 156.1 to 281.4
   * - power on the workload at TT (mW)
     - 196.9
     - 204.7
     - 194.1
   * - static drop at TT, sign-off (VDD, VSS)
     - 1.77%, 1.81%
     - 1.88%, 1.91%
     - 2.03%, 2.25%
   * - static drop at SS 0.63 V, own estimate (VDD, VSS)
     - 1.85%, 1.95%
     - 1.96%, 2.05%
     - 2.28%, 2.41%

The descriptor and result ports answer one edge later in the cases that the interface names, and
INFO reads 0x0010_1010 and 0x0010_1008.

Both metal-only changes, ``revision_1`` (INFO.REVISION 0x11) and ``enable_clear``, are qualified on
these layouts by whole sign-off runs at both grades and on the derivative (records 60 to 65). Each
keeps the release layout's slack at SS, and its hold changes by no more than 1.8 ps at any corner.


Release 1.4
-----------

Release 1.4 delivers new base layouts of both products, layout run 69 for ``illite_gpm`` and
``illite_gpm_1500`` and layout run 70 for ``illite_gpm_l8``, with the outlines, pins and grid of
release 1.3. STATUS.MISMATCH is now kept when a core reset follows an errored result, and INFO reads
0x0020_1010 and 0x0020_1008.

``fabric_rst_n`` now also enters a ``core_clk`` reset synchronizer, which clears the MISMATCH event
toggle. That path is a crossing from ``fabric_clk``, bounded by the delivered constraints' delay
between the clocks, like the other crossings. The timing models carry its setup (recovery) arc to
``core_clk``, and leave out the hold (removal) arc, which the hold false path between the clocks
removes from the block's own timing. A top that times the two clocks together must treat this path
as a crossing as well.

.. list-table:: Layout runs 69 and 70 (records 71, 72 and 73)
   :header-rows: 1

   * - figure
     - ``illite_gpm`` (709 ps)
     - ``illite_gpm_1500`` (667 ps)
     - ``illite_gpm_l8``
   * - setup slack at SS, TT, FF (ps)
     - +68.8, +180.3, +217.9
     - +26.8, +138.3, +175.9
     - +37.1, +154.4, +208.4
   * - hold slack at SS, TT, FF (ps)
     - +26.2, +15.2, +5.6
     - the same
     - +22.6, +13.1, +5.0
   * - mean ``core_clk`` register arrival at SS, TT, FF (ps)
     - 255.6, 199.1, 169.9
     - the same
     - 244.1 at SS
   * - port registers' spread from the mean at SS (ps)
     - 24.2
     - 24.2
     - 20.6
   * - ``core_clk`` insertion at SS with OCV (ps, ``make check-insertion``)
     - 174.3 to 294.7
     - the same
     - 154.3 to 286.1
   * - power on the workload at TT (mW)
     - 197.0
     - 204.8
     - 194.5
   * - static drop at TT, sign-off (VDD, VSS)
     - 1.97%, 1.82%
     - 2.10%, 1.92%
     - 2.18%, 2.33%
   * - static drop at SS 0.63 V, own estimate (VDD, VSS)
     - 2.04%, 1.97%
     - 2.17%, 2.08%
     - 2.43%, 2.51%
