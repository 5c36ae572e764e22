Scan enable timed in the shift mode
===================================

Until release 1.0 both modes held ``scan_en`` by case analysis, at 0 in the functional mode and
at 1 in the shift mode, so the scan enable tree was timed in neither. Record 15 had repaired its
slew only. ``constraints/shift.sdc`` now times ``scan_en`` as an input with the shift budget of
the limits (0 to 3 ns against the mean register arrival of both clocks), so its paths to the
scan inputs' select pins and to the clock gates' test enables are checked at the 10 ns shift
period. The functional mode is unchanged.

Timed so, layout run 23 missed hold at FF on one scan input. A scratch session on the parasitics
of sign-off record 24 read:

.. code-block:: text

   endpoint (hold, FF, shift mode, from scan_en)                       required  arrival  slack (ps)
   u_lane_field.g_lane[10].u_lane.g_sample[0].u_blend.negative$_DFF_P_/SE    194.76   191.51   -3.25 (VIOLATED)
   u_lane_field.g_lane[11].u_lane.beat_weights[11]$_DFF_P_/SE                177.32   180.38    3.06 (MET)
   u_lane_field.g_lane[10].u_lane.g_sample[0].u_blend.magnitude[4]$_DFF_P_/SE 185.29  194.98    9.68 (MET)
   u_lane_field.g_lane[9].u_lane.beat_weights[9]$_DFF_P_/SE                  180.79   195.11   14.32 (MET)

The cause is the shape of the tree. The layout flow builds it with ``scan_en`` held at 0, so the
hold repair never sees it, and the second inverter of its root drives four scan inputs directly
besides the two buffers of the tree. Those four see the port about 25 ps after the mean register
arrival at FF, while their own clock arrives up to 30 ps late.

Repair
------

The repair is a scripted stage on the routed database, ``flow/eco_shift.tcl`` (``make
eco-shift``), so that ``make`` still rebuilds layout run 23 unchanged and then applies it. It
reads the routed layout at FF with the shift constraints and extracted parasitics, gives the late
scan enable pins of each driver a buffer of their own (BUFx2_ASAP7_75t_R) until the placement
estimate leaves each at least 15 ps of hold slack, legalizes only the new cells with every other
cell locked, refills the sites it freed, and routes the nets it changed. It stops with an error
if any scan enable pin is still below 10 ps after extraction. With the stage forced to add no
buffer, it stopped on the three pins below 10 ps, as it should. The result is layout run 26:

.. code-block:: text

   6_eco_shift: before 3 scan enable endpoints below 10 ps at FF, worst:
   6_eco_shift:      -1.8 u_lane_field.g_lane[10].u_lane.g_sample[0].u_blend.negative$_DFF_P_/SE
   6_eco_shift: scan_en_hold_0 drives 4 pins of net2
   6_eco_shift: scan_en_hold_1 drives 3 pins of net6
   6_eco_shift: 2 buffers, 4 nets routed again
   6_eco_shift: 0 router violations
   6_eco_shift: after 0 scan enable endpoints below 10 ps at FF, worst:
   6_eco_shift:      19.8 u_lane_field.g_lane[10].u_lane.beat_weights[25]$_DFF_P_/SE

The rebuild that preceded the stage, from the committed files into an empty build folder, gave
layout run 23's DEF and netlist unchanged (compared with the build of record 24, date lines
aside). The sign-off configuration of the repaired layout, ``signoff/illite_gpm_eco.toml``,
includes the same limits and holds run 23 frozen. Its frozen check passed with 2 cells added and
none moved, removed or resized, and the repair's own goals bound those counts.
