Clean rebuild of layout run 17
==============================

Commit d8f7b2b, which adds the locked outline goal (die area at most 70,100 um2) to the limits and
changes nothing that the flow reads, was cloned into a new folder with an empty build folder, and
``make signoff`` ran there at the pinned counts (8 threads for synthesis and layout, 8 cores for the
sign-off run). It took 75 minutes: 7 for synthesis and the layout flow to GDS, 68 for the whole
sign-off run in both modes at SS, TT and FF, and the project's own checks after it. The run was not
recorded with ``--record``, so its record check compared its figures with ``runs/signoff.csv``
(record 19).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 869 s
   PASS  ir           2 of 2 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 3722 s
   PASS  mutants      2 of 2 items passed, 3819 s
   PASS  clocks       16 of 16 items passed, 4050 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS illite_gpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuild reproduces layout run 17 exactly. The synthesized netlist has the same 84,180 cells,
the flow printed the same stage figures (setup 12.5 ps at SS and hold 4.7 ps at FF after routing),
and the final DEF, the final netlist and the scan chain list are identical to those of run 17 once
their date lines are left out. Both GDS files hold 287 cells with 1,476,525 instances in the top
cell and the same outline; they differ only in the time stamps that the GDS records carry. Every
figure of the sign-off run equals that of record 19 to the digits that the report gives.

.. list-table:: Record 19 (run 17 in the working build folder) against this run
   :header-rows: 1

   * - figure
     - record 19
     - this run
   * - setup slack, func SS / TT / FF (ps)
     - +17.0 / +128.8 / +170.6
     - +17.0 / +128.8 / +170.6
   * - hold slack, func SS / TT / FF (ps)
     - +23.1 / +15.4 / +4.6
     - +23.1 / +15.4 / +4.6
   * - power on the workload (mW)
     - 195.9
     - 195.9
   * - static drop, VDD / VSS
     - 1.69% / 2.05%
     - 1.69% / 2.05%
   * - die area (um2), goal at most 70,100
     -
     - 70,044
   * - wire length (um)
     - 1,099,058
     - 1,099,058

The own checks passed on the rebuilt layout: no cell off the approved list, SLVT in 24.38% of the
logic instances, hold buffers 2.97% of the cell area, core clock insertion 167.9 to 283.2 ps at SS,
the floorplan check (0 failed), the scan shift simulation on all 16 chains and the four-state reset
run on the RTL and the synthesized netlist.

The run is the evidence that the committed tree rebuilds the signed-off layout. The layout that is
handed off is the later run 23, which changes the clock taps of four SRAMs (record 21).
