Metal revision 1
================

This change sets INFO[23:16] (REVISION) to 1 on both products. The RTL patch changes the default of
the ``REVISION`` parameter of ``illite_gpm`` from 0 to 1, and the bench patch changes the revision
that the bench expects when no ``GPM_REVISION`` define is given, also from 0 to 1.

Only bit 0 differs from the release layout. Its read net moves from
``u_config.u_slave.u_revision.g_bit[0].u_tie_low/L`` to ``.u_tie_high/H``, and the low tie takes the
high tie's unloaded net. No cell, clock net or other signal net changes.

Build and sign-off::

    make eco-metal ECO=revision_1
    make eco-metal ECO=revision_1 PRODUCT=l8
    signoff run eco/revision_1/illite_gpm.toml --only lock,design,bench,equiv,frozen,goals,placement
    signoff run eco/revision_1/illite_gpm_l8.toml --only lock,design,bench,equiv,frozen,goals,placement

The frozen check keeps the clock tree as well as the base layers, ports, pins, pin order and outline,
and the goals allow one rerouted net.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 16 lanes
     - 8 lanes
   * - net moved to ``u_tie_high/H``
     - ``_039299_``
     - ``_021260_``
   * - nets routed again
     - 1
     - 1
   * - bench (INFO reads revision 1)
     - 15 of 15 items
     - 15 of 15 items
   * - equiv
     - 18,743 registers proved
     - 14,800 registers proved
   * - frozen (with the clock tree)
     - 0 changes
     - 0 changes
   * - routing
     - 6 of 6 items
     - 6 of 6 items

The tie nets carry no timed path, so the worst slack is the release layout's on both products (setup
15.7 ps at SS and hold 4.5 ps at FF on 16 lanes, 24.4 ps and 7.6 ps on 8 lanes).
