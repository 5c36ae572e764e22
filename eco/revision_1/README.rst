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

The spares used, the nets rerouted, the frozen check and the slack and insertion delay before and
after, on the layouts of release 1.2, are in the run record ``runs/43_metal_changes.rst``.
