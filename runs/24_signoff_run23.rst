Sign-off of layout run 23
=========================

Layout run 23 is the flow of commit 1241150 (the SRAM clock taps of record 21) built from a clean
clone into an empty build folder at the pinned counts. Its whole sign-off run in both modes at SS,
TT and FF took 66 minutes at 8 cores and was recorded with ``--record``, which is why its record
check has nothing to compare. The project's own checks ran after it.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 844 s
   PASS  ir           2 of 2 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3859 s
   PASS  clocks       16 of 16 items passed, 3942 s
   PASS  mutants      2 of 2 items passed, 3977 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS illite_gpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Layout run 17 (record 19) against layout run 23 (this record)
   :header-rows: 1

   * - figure
     - run 17
     - run 23
   * - setup slack, func SS / TT / FF (ps)
     - +17.0 / +128.8 / +170.6
     - +21.2 / +120.4 / +162.6
   * - hold slack, func SS / TT / FF (ps)
     - +23.1 / +15.4 / +4.6
     - +28.2 / +16.1 / +8.3
   * - setup slack, shift SS (ns)
     - +6.32
     - +6.32
   * - power on the workload (mW)
     - 195.9
     - 196.0
   * - static drop, VDD / VSS
     - 1.69% (11.8 mV) / 2.05% (14.4 mV)
     - 1.65% (11.6 mV) / 1.70% (11.9 mV)
   * - register clock arrival of core_clk at SS, mean (ps)
     - 247.8
     - 249.3
   * - placed standard cells, cell area (um2)
     - 100,957, 15,455
     - 102,008, 15,545
   * - hold buffers (own check)
     - 2.97% of the cell area
     - 3.31% of the cell area
   * - SLVT share of logic instances (own check)
     - 24.38%
     - 23.64%
   * - core clock insertion at SS (own check, ps)
     - 167.9 to 283.2
     - 172.6 to 290.6
   * - wire length (um)
     - 1,099,058
     - 1,096,216
   * - GDS cells
     - 287
     - 288

The SRAM leads, the worst paths and the hold buffers are discussed in the timing closure record
(``doc/closure.rst``). The own checks all passed: no cell off the approved list, the floorplan check
(0 failed), the scan shift simulation on all 16 chains (longest 1,237) and the four-state reset run on
the RTL and on the synthesized netlist. Coverage and mutants read 96.8% of lines, 96.2% of branches,
93% of 30 mutants and 90% of 20 control mutants, with the same four survivors as every run before.
