Spare cells and the revision field, layout runs 34 to 40
========================================================

Release 1.2 lays out both products again, with spare cell clusters and the revision field's tie
pairs. The RTL change adds INFO.REVISION and nothing else, but synthesis restructured around it:
the 16-lane netlist (netlist 5) has 85,666 standard cells and 28 SRAMs against netlist 4's 84,152,
and 40,118 um2 against 40,017 um2. The eight-lane netlist (netlist L8b) has 64,256 standard cells
against 64,416. Both keep their registers (18,743 and 14,800). The floorplan now takes the frozen
outline of release 1.1, and netlist 5 fills it to 62.2% (the computed outline would have been
365.040 um wide, two placement steps more, and over the die goal).

Runs 34 to 38 were made in one working copy, one after another, each with the scripts of the run
before and the change named. Runs 39 and 40 are the layouts of release 1.2.

Scan enable on its port net
---------------------------

Layout run 34 (16 lanes, the first spare grid of 80 clusters) routed with +16.8 ps of setup at SS
and +6.1 ps of hold at FF, but its scan-enable repair stopped:

.. code-block:: text

   6_eco_shift: before 1 scan enable endpoints below 10 ps at FF, worst:
   6_eco_shift:     -38.8 u_lane_field.g_lane[11].u_lane.beat_weights[19]$_DFF_P_/SE
   6_eco_shift: after 1 scan enable endpoints below 10 ps at FF, worst:
   6_eco_shift:      -4.1 u_lane_field.g_lane[11].u_lane.beat_weights[19]$_DFF_P_/SE

The placement stage's ``repair_design -case_ports`` had left that flop's SE pin on the ``scan_en``
port net itself, beside the first buffer of the tree, so the shift-mode hold path had no delay at
all. Three stages of one ``BUFx2`` each gave 35 ps. The repair may now take six stages, and five
buffers closed it at +19.7 ps. A ``dont_touch`` on the port net after the tree was built changed
nothing, because the flop was already on the port net when ``repair_design`` returned.

Spare reach
-----------

The first spare grid put one line of clusters on the centre line of each region and more lines
only where the region was wider than 2 x 13.2 um. The spare check failed on the derivative's
placement with 5 port buffers in the south-east corner of its east strip up to 20.51 um from the
nearest BUFx2, because the cells of a cluster spread by about 2 um after legalization. The
derivation now takes 2.5 um off the reach, chooses the number of lines that needs the fewest
clusters, and reads mirrored macros' halos in their own frame. The 16-lane block has 82 clusters
(1,000 cells) and the derivative 72 (888 cells), and the worst distance is 17.9 and 18.0 um.

Setup and hold after detailed routing
-------------------------------------

With the second grid, run 35 ended at -1.2 ps of setup on ``recon_data[41]``, which global routing
had put at +12.5 ps. The path carries seven hold buffers from the clock tree stage ahead of its
input buffer, and the port's reference arrival at SS is 37 ps later than the capturing flop's.
Run 36 gave the repair on global routes a setup margin of 10 ps: setup rose to +6.7 ps but a scan
hop missed hold at FF by 1.6 ps (``u_lane_field.u_broadcast.b_p1[124]$_DFF_P_/SI``), with +5 ps at
global routing. Run 37 gave the hold repair a 10 ps margin too: hold came to +4.5 ps and setup fell
to -9.7 ps on the same reconstruction path.

That path's hold slack at FF is +71 ps on the routed layout, so its hold buffers are faster than
they need to be slow. ``flow/eco_setup.tcl`` now follows the scan-enable repair on the routed
database. It swaps RVT cells on paths under +5 ps at SS for their LVT twins, which have the same
footprint and pins, so no wire moves, and undoes a swap that takes the FF hold below 10 ps or below
what it was. On run 37 it swapped 19 cells (14 hold buffers, 2 input buffers and 3 AO32 gates):

.. code-block:: text

   6_eco_setup: 19 cells swapped, worst setup slack at SS 7.2 ps, worst hold slack at FF 4.5 ps

The first whole sign-off run of run 37 passed every check but one goal, ``cells_resized`` of
at most 0, which counted the swaps. It read +16.9 ps of setup at SS and +4.6 ps of hold at FF.
The release configurations now allow 40 resized cells. The eight-lane run 38 needed no swap.

Pins
----

Runs 37 and 38 kept release 1.1's outline and grid (their SPECIALNETS sections equal those of
rebuilds of runs 26 and 30), but the pin placer, which follows the netlist, had moved pins on every
edge, and the scan stitch had moved the scan pins to the new chain ends. The pins are now written
out of those rebuilds by ``scripts/pin_plan.py`` into ``flow/pins_16.tcl`` and
``flow/pins_l8.tcl``, the floorplan creates them from there, and the stitch leaves frozen scan pins
alone. The PINS sections of runs 39 and 40 equal release 1.1's. Run 39's scan-enable repair took
eight buffers for four late pins, and the configurations' bound on added cells went from 6 to 12.

.. list-table:: Layout runs of release 1.2 (flow extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - run 37 (16)
     - run 39 (16)
     - run 38 (8)
     - run 40 (8)
   * - pins
     - moved
     - release 1.1's
     - moved
     - release 1.1's
   * - global route setup, hold (ps)
     - +19.6, +10.0
     - +16.3, +10.1
     -
     - +0.5, +9.5
   * - routed setup, hold (ps)
     - -9.7, +4.5
     - +16.1, +7.1
     - +9.3, +7.6
     - +17.7, +7.9
   * - scan-enable buffers, threshold swaps
     - 5, 19
     - 8, 0
     - 1, 0
     - 1, 0
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - spare clusters, cells
     - 82, 1,000
     - 82, 1,000
     - 72, 888
     - 72, 888

Before and after
----------------

The 1.1 columns are layout runs 26 and 30 with their whole sign-off runs, records 27 and 31 (their
placed densities from rebuilds of those layouts at release 1.1's commit). The 1.2 columns are layout
runs 39 and 40 with records 41 and 42. Placed density is the area of the standard cells, taps and
spares whose centre lies in a region (fill and decap left out) over the region's area, as
``scripts/region_density.py`` measures it on the final DEF with the regions of the spare check.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - run 26 (16 lanes)
     - run 39 (16 lanes)
     - run 30 (8 lanes)
     - run 40 (8 lanes)
   * - setup slack SS, TT, FF (ps)
     - +21.2, +121.1, +162.5
     - +21.2, +123.0, +163.5
     - +28.8, +119.9, +162.6
     - +22.2, +116.4, +162.8
   * - hold slack SS, TT, FF (ps)
     - +28.2, +16.1, +8.3
     - +21.5, +14.3, +7.5
     - +15.6, +11.0, +7.1
     - +30.4, +16.1, +7.8
   * - SLVT share of logic instances
     - 23.6%
     - 21.5%
     - 20.7%
     - 19.4%
   * - hold buffers, share of cell area
     - 3.3%
     - 3.4%
     - 3.9%
     - 3.7%
   * - core_clk insertion at SS with OCV (ps)
     - 172.6 to 290.6
     - 179.2 to 302.3
     - 154.5 to 280.3
     - 117.8 to 279.2
   * - power on the workload at TT (mW)
     - 196.4
     - 195.7
     - 194.1
     - 194.0
   * - static drop at TT, VDD and VSS (sign-off)
     - 1.65%, 1.70%
     - 1.95%, 1.90%
     - 1.88%, 2.19%
     - 1.89%, 2.01%
   * - static drop at SS 0.63 V, VDD and VSS (make drop-ss)
     - 1.69%, 1.90%
     - 1.99%, 2.09%
     - 1.93%, 2.39%
     - 1.96%, 2.22%
   * - spare clusters, cells
     - 0, 0
     - 82, 1,000
     - 0, 0
     - 72, 888
   * - placed density, ingress
     - 18.7%
     - 21.9%
     - 13.0%
     - 13.9%
   * - placed density, store0
     - 28.8%
     - 31.5%
     - 27.6%
     - 31.5%
   * - placed density, store1
     - 54.7%
     - 60.0%
     - 57.0%
     - 59.3%
   * - placed density, store2
     - 54.0%
     - 49.2%
     - 56.6%
     - 48.0%
   * - placed density, lane0
     - 49.5%
     - 48.3%
     - 35.1%
     - 40.8%
   * - placed density, lane1
     - 43.3%
     - 35.1%
     - 32.9%
     - 30.6%
   * - placed density, east
     - 37.8%
     - 44.4%
     - 39.6%
     - 39.4%
   * - placed density, middle0
     - 57.6%
     - 58.1%
     - 54.5%
     - 55.2%
   * - placed density, middle1
     - 59.2%
     - 57.0%
     - 63.3%
     - 60.8%
   * - placed density, middle2
     - 57.3%
     - 56.3%
     - 54.0%
     - 57.3%
   * - placed density, middle3
     - 59.1%
     - 49.6%
     - 61.8%
     - 60.8%
   * - placed density, middle4
     - 61.4%
     - 59.6%
     - 21.1%
     - 53.1%
   * - placed density, middle5
     - 34.2%
     - 59.9%
     - 32.5%
     - 49.0%

The regions move by several points either way, because placement starts from a new netlist. The
spares take about 0.8% (16 lanes) and 1.0% (8 lanes) of the cell area. Setup at SS keeps its value
on the 16-lane block and loses 6.6 ps on the derivative, and hold at FF stays between +7 and +8 ps
on both. The VDD drop of the 16-lane block rose by 0.3 points. Its cause was not traced, and both
rails of both products stay under 3%.

Sign-off
--------

Records 41 and 42 are the whole sign-off runs of runs 39 and 40, made with ``--record`` by ``make
signoff`` and ``make signoff PRODUCT=l8`` in a clean clone, one after the other: SIGNOFF PASS with
29 checks each. Records 46 and 47 are the release runs at commit baf5f8a on the same build:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS illite_gpm: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS illite_gpm_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own target checks that ``make signoff`` runs afterwards passed after each of the four runs, but
after record 41, where the scan shift check counted the spare flops as scan flops left off the
chains. That check was corrected and passed on run 39 while record 42 ran.
