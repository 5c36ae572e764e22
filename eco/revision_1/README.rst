Metal revision 1
================

This change sets INFO[23:16] (REVISION) to 0x11 on both products, one above the 0x10 of the base
layouts of release 1.3. It is a define override alone: ``defines.json`` sets ``GPM_REVISION`` to 17,
and both the RTL and the locked bench read REVISION from that define, so neither is patched.

Only bit 0 differs from the base layout. Its read net moves from
``u_config.u_slave.u_revision.g_bit[0].u_tie_low/L`` to ``.u_tie_high/H``, and the low tie takes the
high tie's unloaded net. No cell, clock net or other signal net changes.

Build and sign-off, at commit 31c20d6 (the release 1.3 RTL and layouts)::

    make eco-metal ECO=revision_1
    make eco-metal ECO=revision_1 PRODUCT=l8
    signoff run eco/revision_1/illite_gpm.toml --only lock,design,bench,equiv,frozen,goals,placement
    signoff run eco/revision_1/illite_gpm_1500.toml --only lock,design,bench,equiv,frozen,goals,placement
    signoff run eco/revision_1/illite_gpm_l8.toml --only lock,design,bench,equiv,frozen,goals,placement

``illite_gpm_1500.toml`` judges the same changed layout at the 1.5 GHz grade (667 ps). The frozen
check keeps the clock tree as well as the base layers, ports, pins, pin order and outline, and the
goals allow one rerouted net.

Note that the override is counted from the base layout's revision. On a release 1.2 layout, which
reads REVISION 0, the same override moves bits 0 and 4 and reroutes two nets, which the goals refuse.

Results
-------

Release 1.2 had this change as a patch of the RTL and the bench that took REVISION from 0 to 1. The
spares used, the nets rerouted, the frozen check and the slack and insertion delay before and after,
on the layouts of release 1.2, are in the run record ``runs/43_metal_changes.rst``.
On the layouts of release 1.3 the change's whole sign-off runs at both grades and on the
derivative are records 60 to 62 in ``runs/48_speed_grade.rst``.
