Release notes
=============

Release 1.0
-----------

Release 1.0 of ``illite_gpm`` is layout run 23 of the frozen RTL (netlist 4), tagged ``v1.0``. The
layout was built by ``make signoff`` from a clean clone at commit 1241150. Its whole sign-off run
(record 24) and the release run with the release bars (record 25, on the same build at commit
ddcbe60) both read SIGNOFF PASS in both modes at SS, TT and FF, with an empty list of open items.
The commits after 1241150 up to the tag add the hand-off view checks, the worst-path tables, the
test command's installs, documents and run records, and change no input of the flow or of the
sign-off run.

Contents
--------

``make views`` writes the hand-off views from the final database into ``build/views`` and reads
each one back. ``doc/integration.rst`` describes them and how the decoder top uses them.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``illite_gpm.gds``
   * - abstract
     - ``illite_gpm.lef``, pins on their edges and layers, M1 to M9 blocked
   * - netlist with the scan chains
     - ``illite_gpm.v``
   * - parasitics
     - ``illite_gpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - timing models
     - ``illite_gpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - constraints
     - ``illite_gpm_func_SS.sdc`` and ``illite_gpm_shift_SS.sdc``, and the same for TT and FF,
       with the port budgets resolved at each corner
   * - cell list and Vt mix
     - ``cell_report.rst`` (the copy of run 23 is ``doc/cell_report.rst``)

Figures
-------

.. list-table:: Layout run 23, sign-off record 24 and own checks
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (709 ps)
     - +21.2, +120.4, +162.6 ps
   * - hold slack at SS, TT, FF
     - +28.2, +16.1, +8.3 ps
   * - setup slack in scan shift at SS (10 ns)
     - +6.32 ns
   * - register clock arrival of ``core_clk`` at SS, FF (mean)
     - 249.3 ps, 166.6 ps
   * - core clock insertion delay at SS (limit 380 ps)
     - 172.6 to 290.6 ps
   * - power on the workload at TT
     - 196.0 mW (SRAMs 164.2 mW)
   * - static drop, VDD and VSS (limit 3%)
     - 1.65% and 1.70%
   * - die
     - 368.496 x 190.080 um (70,044 um2)
   * - synthesized cells, placed standard cells, SRAMs
     - 84,180, 102,008, 28
   * - SLVT share of logic instances (limit 28%), hold buffers (limit 7% of cell area)
     - 23.6%, 3.3%
   * - coverage and mutants
     - 96.8% of lines, 96.2% of branches, 93% of 30 and 90% of 20 mutants

Known limits
------------

* SRAM timing rests on the kit's typical-only views with a 10% derate, and SRAM power on those views
  and the specification's figure for each SRAM, so every figure that crosses an SRAM, the power and
  the static drop are estimates.
* The sign-off LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device. The
  DRC ran on 148 of the die's 740 windows, and a second draw of 148 (``--seed 2``) also passed;
  the two draws may overlap, and the rest of the die was not checked by the deck.
* The RTL check leaves 192 of 59,151 compare points to 20,000 random cycles.
* Four mutants survive, which no test at the ports can tell from the design (README).
* ``u_ram_p0_b0_a0`` is clocked 40 ps, not 60 ps, before the mean register arrival.
* The RTL is neither elaborated nor simulated with ``LANES`` = 8.
* The timing models' clock-to-output arcs carry no late derate, so the top must apply 5% to them.
* The static drop assumes ideal supplies at the 221 VDD and 226 VSS feed points of
  ``signoff/feed_points.toml``, which the top must provide.
