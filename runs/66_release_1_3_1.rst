Release 1.3.1: rebuild from an empty build folder, records 66 to 68
===================================================================

Release 1.3.1 is commit 07d4203. Its layouts are those of release 1.3 (layout runs 51 and 53). It
adds the bench case ``near_ties``, which kills mutant 30 of the 16-lane runs (29 of the
derivative's), and corrects the specification's statements of where the ``fabric_clk`` logic lies.
It is the first release commit that pins the thread counts at which the derivative's layout run 53
(six threads) and the metal-only changes (four threads) were made.

Rebuild
-------

Two clean clones of 07d4203, each with an empty build folder and with the locked limits beside the
checkout, so that the sign-off command's lock check ran:

* the 16-lane clone built the flow to the release layout (``make build/eco/final.gds``, synthesis
  and layout at eight threads, 3 min 11 s), then made the release runs of ``illite_gpm_1500``
  (record 66) and ``illite_gpm`` (record 67) with ``make signoff SIGNOFF_ARGS=--release`` at eight
  cores, one after the other, and then ``make eco-metal`` for ``revision_1`` and ``enable_clear``;
* the derivative's clone built its flow (six threads, 2 min 39 s) and both metal-only changes
  (four threads, 4 min 24 s and 4 min 4 s) while the 16-lane release runs ran, and made its release
  run (record 68) once they were over.

Only one whole sign-off run ran at a time. The metal-only stages ran beside them.

Layouts by content hash
-----------------------

``make layout-hashes`` (``scripts/layout_hash.py``) hashes each DEF as it is and each GDS with the
write dates of its library and cell records set to zero, so two writes of one layout compare equal.
The whole-file hashes of the GDS files differ in those dates only. The released column is the build
that records 54 to 65 judged: the sign-off reports of those records list the same whole-file hashes
for these DEF and GDS files. The first 16 hex digits are given.

.. list-table:: Final layouts, released and rebuilt at 07d4203
   :header-rows: 1

   * - layout
     - file
     - released (records)
     - rebuilt at 07d4203
   * - run 51 (``build/eco``)
     - DEF
     - 25c0e8566fbbc63c (54, 55, 57, 58)
     - 25c0e8566fbbc63c
   * - 
     - GDS
     - 0ccfa1d98abda6e9
     - 0ccfa1d98abda6e9
   * - run 53 (``build/l8/eco``)
     - DEF
     - fd28a00b60ce5699 (56, 59)
     - fd28a00b60ce5699
   * - 
     - GDS
     - 104a63a04443b810
     - 104a63a04443b810
   * - ``revision_1`` on run 51
     - DEF
     - e3789f9013f7c2bf (60, 61)
     - e3789f9013f7c2bf
   * - 
     - GDS
     - 007b8ec418a5bca9
     - 007b8ec418a5bca9
   * - ``enable_clear`` on run 51
     - DEF
     - febdd092024d415a (63, 64)
     - febdd092024d415a
   * - 
     - GDS
     - 0ee1d19dedfadbd7
     - 0ee1d19dedfadbd7
   * - ``revision_1`` on run 53
     - DEF
     - bc189b0a6b19b21a (62)
     - bc189b0a6b19b21a
   * - 
     - GDS
     - e91590b3558a4f8d
     - e91590b3558a4f8d
   * - ``enable_clear`` on run 53
     - DEF
     - 066d02db6e11124d (65)
     - 066d02db6e11124d
   * - 
     - GDS
     - ec399718a39fcfe1
     - ec399718a39fcfe1

Every rebuilt layout equals the released one, so no metal-only change was signed off again: records
60 to 65 judged these same files.

Release runs
------------

.. list-table:: Release runs of 1.3.1 (``--release``, 30 checks each, the lock compared)
   :header-rows: 1

   * - record
     - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - mutants, control
     - time
   * - 66
     - ``signoff/illite_gpm_1500.toml``
     - SIGNOFF PASS, 18 of 18 recorded figures
     - +31.6
     - +5.8
     - 204.7
     - 29 of 30, 19 of 20
     - 38 min 19 s
   * - 67
     - ``signoff/illite_gpm_eco.toml`` (``illite_gpm``, 709 ps)
     - SIGNOFF PASS, 18 of 18
     - +73.6
     - +5.8
     - 196.9
     - 29 of 30, 19 of 20
     - 39 min 31 s
   * - 68
     - ``signoff/illite_gpm_l8.toml``
     - SIGNOFF PASS, 18 of 18
     - +31.2
     - +7.5
     - 194.1
     - 29 of 30, 18 of 20
     - 29 min 59 s

The times include the own target checks that ``make signoff`` runs after the sign-off command, and
all of them pass in each run. Coverage is 97.9% of lines and 97.4% of branches on 16 lanes
(records 66 and 67) and 98.0% and 97.4% on the derivative (record 68), as in records 54 to 56: the new
case reaches no line or branch that the other runs leave.

.. code-block:: text

   SIGNOFF PASS illite_gpm_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS illite_gpm: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS illite_gpm_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants
-------

The sign-off command draws the same mutants as in release 1.3, since the RTL is unchanged. Mutant 30
(the compare of key bits 6 to 3 stuck at 0 in sort layer 2, channel 3) is now caught on 16 lanes, by
``test=cases``, in records 66 and 67 and in the test command's mutant group. Mutant 29, the same fault on the derivative, is
caught by ``test=cases`` in record 68. The survivors are 4 and the control 97 on 16 lanes, and 4 and the
controls 95 and 96 on the derivative (96 is lane 3's last-beat bit). The derivative's mutant 20, a weight
SRAM's chip enable stuck at 1, is set aside by the command's rule for idle RAM pins. In record 66 the
command set aside control mutant 99 (lane 3's last-beat bit stuck at 0), which record 67 proves
equivalent. Survivor 4 (the sort unit's clock gate forced open) and the control survivors change no valid output and stay
proved by ``make prove-mutants`` and ``make prove-lane-mutant`` as before, so no bench can reach
them, and no other survivor is left to test.

Before the whole runs, a bench built on the mutated RTL of the release 1.3 runs (the sign-off
command's own mutant build, with the new bench) failed ``test=cases`` with mutant 30 on at 16 lanes
and with mutant 29 on at eight, and passed with no mutant on.

Release 1.3 at 0dac59f from an empty build folder
-------------------------------------------------

A clean clone of 0dac59f with an empty build folder built both flows and ``make eco-metal`` for both
changes on both layouts, at that commit's thread counts: eight for every step, the derivative and the
metal-only stage included. All six final layouts have the content hashes of the table above. The
16-lane layout is therefore the one that records 54 and 55 judged, and so are the derivative's and
the four changed layouts, although 0dac59f builds them at eight threads where they were made at six
and four. No sign-off run was made at 0dac59f in this rebuild; the layout files are those of records
54 to 65.
