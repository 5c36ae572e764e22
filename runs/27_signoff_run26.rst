Sign-off of layout run 26
=========================

Layout run 26 is the flow of commit b0ac1fb built by ``make signoff`` from a clean clone into an
empty build folder: layout run 23 rebuilt unchanged, then the scan enable repair of record 26. Its
whole sign-off run with ``signoff/illite_gpm_eco.toml`` in both modes at SS, TT and FF took 80
minutes at 8 cores (90 minutes with the flow) and was recorded with ``--record``. The shift mode
timed ``scan_en`` as an input for the first time. The project's own checks ran after it and passed.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 648 s
   PASS  frozen       7 of 7 items passed, 679 s
   PASS  bench        15 of 15 items passed, 1245 s
   PASS  coverage     3 of 3 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 4605 s
   PASS  mutants      2 of 2 items passed, 4692 s
   PASS  clocks       16 of 16 items passed, 4792 s
   PASS  sdc          21 of 21 items passed, 4793 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS illite_gpm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Layout run 23 (record 24) against layout run 26 (this record)
   :header-rows: 1

   * - figure
     - run 23
     - run 26
   * - setup slack, func SS / TT / FF (ps)
     - +21.2 / +120.4 / +162.6
     - +21.2 / +121.1 / +162.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +28.2 / +16.1 / +8.3
     - +28.2 / +16.1 / +8.3
   * - setup slack, shift SS / TT / FF (ns)
     - +6.32 / +6.55 / +6.67
     - +5.25 / +5.79 / +6.09
   * - worst shift setup path
     - ``ahb_haddr[5]`` to ``u_config.u_slave.ready_q`` D
     - ``scan_en`` to ``u_rank.u_sort.g_stage[2].key[359]`` SE
   * - timed endpoints, excepted endpoints
     - 80,174, 484
     - 98,950, 38,036
   * - power on the workload (mW)
     - 196.0
     - 196.4
   * - static drop, VDD / VSS
     - 1.65% (11.6 mV) / 1.70% (11.9 mV)
     - 1.65% (11.5 mV) / 1.70% (11.9 mV)
   * - placed standard cells, cell area (um2)
     - 102,008, 15,545
     - 102,010, 15,545
   * - frozen check against run 23
     - not run
     - 2 cells added, 0 moved, removed or resized, 6 nets rerouted
   * - lines, branches covered
     - 96.8%, 96.2%
     - 97.0%, 96.5%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The shift mode's setup slack falls by about 1 ns because the scan enable pins are now timed, with
``scan_en`` arriving up to 3 ns after the mean register arrival. The endpoints that ``scan_en``
reaches in the other clock's domain fall under the crossing bound of 10 ns, which is why the
excepted endpoints rise to 38,036. The worst hold slack on a scan enable pin is +19.2 ps at FF, read
in a scratch session on this run's FF parasitics with ``constraints/shift.sdc``. The higher
coverage comes from the exact first-transfer check after each fabric reset, and the fabric reset
mutant (second synchronizer stage on the other edge) is now caught by the backpressure run. Three
mutants survive: the two rank clock-gate enables and lane 3's last-beat bit (README).

The own checks after the run gave the same figures as after record 24: 0 cells off the approved
list, SLVT 23.64% of logic instances, hold buffers 3.31% of the cell area, core clock insertion
172.6 to 290.6 ps at SS, all 16 chains shifting in ``make check-scan`` and no unknown control
output in ``make check-reset``.

Release run
-----------

The sign-off command then ran with the release bars (``--release``, record 28) on the same build,
with the tree at commit 2bf4a31, which carries this record's figures in ``runs/signoff.csv``. It
took 76 minutes at 8 cores and wrote into a folder of its own, so that this record's run folder
stayed intact. The own checks ran again after it and passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 893 s
   PASS  slack        48 of 48 items passed, 949 s
   PASS  ir           2 of 2 items passed, 3225 s
   PASS  drc          3 of 3 items passed, 4336 s
   PASS  mutants      2 of 2 items passed, 4429 s
   PASS  clocks       16 of 16 items passed, 4559 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS illite_gpm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run, and the record check passed with all 18 figures.
