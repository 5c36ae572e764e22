Metal-only changes revision_1 and enable_clear, records 43 to 45
================================================================

The metal-only ECO stage was qualified on two changes of ``eco/``, each applied by ``make eco-metal``
to a copy of a release 1.2 layout (layout run 39 for ``illite_gpm``, run 40 for ``illite_gpm_l8``) in
the clean clone that built those layouts, and each signed off with its own configuration. The
release layouts were only read. Every sign-off run below ran at 8 cores, one at a time, except that
record 44 ran beside record 43 at 4 cores.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - record
     - change and product
     - groups
     - verdict
   * - 43
     - ``revision_1`` on ``illite_gpm``
     - whole run, ``--record``
     - SIGNOFF PASS, 29 checks
   * - 44
     - ``revision_1`` on ``illite_gpm_l8``
     - logic, layout and timing groups with lock and goals, ``--record``
     - SIGNOFF FAIL on goals only: the bench figures that two locked goals read were not measured,
       since the function group was left out. The 21 checks that ran passed. A second partial run
       with lock, design, bench, placement, frozen and goals passed all six, goals 8 of 8. DRC,
       LVS, coverage, mutants and the gate-level simulation were not run on this change.
   * - 45
     - ``enable_clear`` on ``illite_gpm``
     - whole run, ``--record``
     - SIGNOFF PASS, 29 checks

revision_1
----------

REVISION goes from 0 to 1. The stage moved net ``_039299_`` (16 lanes) and ``_021260_`` (eight lanes),
which feeds the read multiplexer, from ``u_config.u_slave.u_revision.g_bit[0].u_tie_low/L`` to
``.u_tie_high/H``, and gave the low tie the high tie's unloaded net. No spare was used. The patched
bench reads INFO as 0x0001_1010 and 0x0001_1008.

.. code-block:: text

   frozen (record 43): base_layers 0 changes, ports 0 changes, pins 0 changes,
                       pin_order 0 changes, outline 0 changes, clock_tree 0 changes
   goals: nets_rerouted 1 (at most 1), cells_added, cells_removed, cells_moved, cells_resized 0
   equiv: 18743 of 18743 registers' next states proved equal to the synthesised netlist

Record 44 gave the same frozen and goal lines on the derivative, with 14,800 registers proved.

enable_clear
------------

The change clears CTRL.ENABLE at the ``fabric_clk`` edge after STATUS.CORE_RESET rises
(``eco/enable_clear/README.rst`` gives the reason and the interface text). It adds the register
``core_reset_previous``, set by the synchronized fabric reset, and took these spares of layout run 39:

.. list-table::
   :header-rows: 1

   * - spare
     - drives
   * - ``spare_lane1_08_inv_0``
     - the synchronized CORE_RESET, in the true polarity
   * - ``spare_lane1_08_nand2_1``
     - the data of ``core_reset_previous``, set by ``rst_n`` through the NAND
   * - ``spare_east_01_flop_fabric``
     - ``core_reset_previous``, clocked from ``clknet_leaf_7_fabric_clk``
   * - ``spare_east_01_nand2_0``
     - ``rise_n``, low in the cycle after CORE_RESET rises
   * - ``spare_lane1_08_nand2_0``, ``spare_lane1_08_inv_1``
     - ENABLE's new next state, the old one ANDed with ``rise_n``

The AHB-Lite slave's logic lies in the lane 1 channel on this layout, so the gates came from the
nearest lane 1 cluster and the flop from the east strip, which on the release 1.2 layout held every
``fabric_clk`` spare flop.
Twelve nets were routed again: the six new nets, the three existing nets that the gates read or
feed (``_018256_``, ``_021333_``, ``_077898_``), the clock leaf and the tie nets of the two
clusters.

.. code-block:: text

   frozen (record 45): base_layers 0 changes, ports 0 changes, pins 0 changes,
                       pin_order 0 changes, outline 0 changes
   goals: nets_rerouted 12 (at most 12), cells_added, cells_removed, cells_moved, cells_resized 0
   equiv: 18744 of 18744 registers' next states proved equal to the synthesised netlist
          18744 of 18744 registers' clocks and edges, resets and sets proved equal
   crossings: 0 crossings with no [[crossing]] entry in either mode

The patched bench fails the resets run on the unpatched RTL with 65 errors and passes all eleven runs
on the patched one. Record 45 reads 97.8% of lines, 97.4% of branches and mutants 29 of 30 and 19
of 20 on the patched design.

Slack and insertion delay
-------------------------

.. list-table:: Before (the release layout) and after (sign-off of the change)
   :header-rows: 1

   * - figure
     - run 39, record 41
     - ``revision_1``, record 43
     - ``enable_clear``, record 45
   * - setup SS, TT, FF (ps)
     - +21.2, +123.0, +163.5
     - +21.2, +123.0, +163.5
     - +21.2, +123.0, +163.5
   * - hold SS, TT, FF (ps)
     - +21.5, +14.3, +7.5
     - +21.5, +14.3, +7.5
     - +21.5, +14.3, +7.5
   * - ``core_clk`` insertion at SS with OCV, on the sign-off run's parasitics (ps)
     - 183.0 to 305.3
     - 183.0 to 305.3
     - 183.0 to 305.3
   * - through the touched nets, stage report: setup SS, hold FF (ps)
     -
     - none
     - +856.3 (was +912.6), +50.9 (was +30.8)

On the derivative (record 44) setup is +22.2 ps at SS and hold +7.8 ps at FF, as in record 42.
The ``fabric_clk`` insertion delay, which ``enable_clear`` touches by one flop on a leaf, was not
measured by the stage. The stage's own timing report uses the project's derates and a fresh
extraction, so its figures differ from the sign-off run's.
