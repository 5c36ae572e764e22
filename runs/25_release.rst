Release run of layout run 23
============================

The sign-off command ran with the release bars (``--release``) on the clean build of layout run 23,
with the tree at commit ddcbe60, which carries record 24's figures in ``runs/signoff.csv`` and
changes no input of the flow or of the sign-off run since the build. It took 76 minutes at 8 cores,
beside the hand-off views and the worst-path tables, and wrote into a folder of its own, so that
record 24's run folder stayed intact. The own checks ran again after it and passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 722 s
   PASS  ir           2 of 2 items passed, 2737 s
   PASS  drc          3 of 3 items passed, 4210 s
   PASS  mutants      2 of 2 items passed, 4344 s
   PASS  clocks       16 of 16 items passed, 4544 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS illite_gpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run. Every figure equals record 24's (setup +21.2 ps at SS,
hold +8.3 ps at FF, 196.0 mW), so the record check passed with all 17 figures.
