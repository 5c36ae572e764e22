Metal-only changes
==================

A metal-only change rewires a copy of a product's release layout. Every cell keeps its master and its
place, so the base layers of the release masks are reused and only metal and via masks are redrawn.
Logic is added on the spare clusters that the placement step put into every region, and the metal
revision field INFO[23:16] is changed by moving a bit's net from one tie cell of its pair to the other.
A base layout of release 1.4 reads REVISION 0x20, the define ``GPM_REVISION`` = 32 of every product's
design description.

Each change lives in a folder of ``eco/`` and is built by ``make eco-metal ECO=NAME``, with
``PRODUCT=l8`` for the derivative. The two changes in ``eco/``, ``revision_1`` and ``enable_clear``,
qualified the stage on the release 1.3 layouts. The release 1.4 layouts do not need them, so no build
target or CI step makes them at this commit. They are built at commit 31c20d6, the last one with the
release 1.3 RTL::

    git checkout 31c20d6
    make eco-metal ECO=revision_1
    make eco-metal ECO=revision_1 PRODUCT=l8

The result goes to ``$(BUILD)/eco_metal/NAME`` (``ECO_METAL_DIR``), and the release layout in
``$(BUILD)/eco`` is only read. ``ECO_CHANGE_DIR`` can name a change folder outside ``eco/`` for a
trial. The tools behind each step are listed in ``tools/README.rst``.

Contents of a change
--------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``defines.json``
     - define overrides, such as ``{"GPM_REVISION": "17"}``, merged into the product's defines
   * - ``rtl.patch``
     - change of the RTL, applied with ``patch -p1`` to a copy of ``rtl/``
   * - ``bench.patch``
     - change of the testbench, applied to a copy of ``tb/`` after the RTL patch
   * - ``recipe.txt``
     - new logic in terms of existing registers' pins and ports, for a logic change only
   * - ``illite_gpm.toml``, ``illite_gpm_l8.toml``
     - sign-off configuration of the change on each product that it is built for, at 709 ps
   * - ``illite_gpm_1500.toml``
     - sign-off configuration of a 16-lane change at the 1.5 GHz grade (667 ps)
   * - ``README.rst``
     - what the change does, why, and its results

Steps
-----

The stage copies ``rtl/`` and ``tb/`` into ``src/`` of the output folder and applies the patches. A
design description (``design.json``) is written for the copy, with every RTL and bench file taken
from the copy and the change's overrides merged into the product's defines, so that the sign-off
bench runs the patched bench on the patched RTL with the new defines. An override may only name a
define that the product's description sets. For the 16-lane product the same copy is also described
at the 1.5 GHz grade (``illite_gpm_1500.json``, from ``designs/illite_gpm_1500.json``). The stage
stops when the change leaves both the RTL and the defines as they are. The copy is synthesized with
the project's synthesis script and the defines of its own description into ``synth/``.

A revision needs only an override of ``GPM_REVISION``, because the RTL and the bench both read
REVISION from that define. No patch is needed.

The mapper (``scripts/eco_map.py``) reads the release DEF and the new netlist, and writes the
edits as pin moves between nets:

* Each revision bit whose tie side in the new netlist differs from the layout's has its two tie nets
  exchanged. The read net moves from ``u_tie_low/L`` to ``u_tie_high/H`` or back, and the other tie
  cell takes the unloaded net.
* Each gate of the recipe is mapped onto the nearest free spare of its kind. The anchor of a gate is
  the mean position of the cells that it reads and drives, taken in recipe order, so a gate lands
  near the logic it joins. A spare is free while its inputs are on its cluster's tie net and its
  output is open.
* Functions that the clusters lack are composed. ``and2``, ``or2`` and ``xnor2`` become a NAND2,
  NOR2 or XOR2 spare followed by an INV spare, and a register output of the polarity that the
  register lacks gets an INV spare.
* An existing net that a new gate reads may be replaced by a copy of it behind data buffers, where
  one of its pins lies nearer to the spare.
* A spare flop's clock pin is joined to the nearest leaf net of its clock that is reached from the
  clock port through buffers alone, so it never hangs on a gated branch. Its scan pins stay on the
  cluster's tie net.
* Gates whose output loses its last load are disconnected and stay placed, with every pin left open.
  Nets left without pins are removed.

The mapper stops when the new netlist needs no edit of the layout, as for an override that gives the
revision the layout already reads.

The edit session (``flow/eco_metal.tcl``) applies the edits to the release DEF and removes the wires
of the touched nets. It stops if the cell count changes.

The router moves neighbouring wires and clock trunks when it is given a routed layout, so the
touched nets are routed in a scratch session (``flow/eco_metal_route.tcl``). There every other net is
made special, and each such net with wire within 10 um of a touched net's cells keeps all its shapes
as special wiring, which the router must go around. A held net keeps all of its shapes, because a via
cut off from its wire breaks the minimum area rule. Router violations on touched nets stop the stage.
``scripts/eco_splice.py`` then copies only the touched nets' wiring into the patched DEF, after
checking that their pins agree. It stops when the patched DEF's cells differ from the release
layout's in count, name, master or place.

A last session (``flow/eco_metal_final.tcl``) reads the final DEF and writes the database, the netlist
and the parasitics of the changed layout. Its extraction stops on an open or a short. The GDS is
merged from the final DEF by ``scripts/gds_merge.py``, and the picture is drawn by
``scripts/layout_picture.py``. ``reports/timing.txt`` gives the worst setup and hold slack at SS and
FF before and after the change at every grade's core period (709 and 667 ps for the 16-lane
product, 709 ps for the derivative), and the worst paths through the touched nets. The release
layout is timed with its own parasitics and the changed one with the extraction of the last session.

The stage ends with the hand-off views of the changed layout under the product's cell name, written
and read back by ``make views`` with ``LAYOUT_DIR`` set to the output folder and ``VIEWS_DIR`` to its
``views/`` (see ``tests/README.rst``, section Hand-off views).

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file in ``ECO_METAL_DIR``
     - contents
   * - ``src/``, ``design.json``, ``illite_gpm_1500.json``
     - patched sources and their design descriptions, at 709 ps and, for 16 lanes, at 667 ps
   * - ``synth/illite_gpm.v``
     - netlist of the patched RTL, the equivalence reference of sign-off
   * - ``mapping.txt``, ``edits.txt``, ``touched_nets.txt``
     - spares used, revision bits moved, freed gates and the nets routed again
   * - ``final.def``, ``final.odb``, ``final.v``, ``final.spef``, ``final.gds``, ``final.png``
     - the changed layout
   * - ``reports/timing.txt``
     - slack before and after, at each corner and core period
   * - ``views/``
     - hand-off views of the changed layout and their read-back (``views/views_check.txt``)

Recipe
------

A recipe line defines one node as a function of earlier nodes, register pins and ports::

    NAME = FUNCTION(ARGUMENT, ...)
    REGISTER.d = FUNCTION(ARGUMENT, ...)

The second form reconnects the D pin of an existing register to the result. Registers are named as
in the RTL hierarchy, because synthesis keeps their names (``u_config.u_slave.enable``).

.. list-table::
   :header-rows: 1

   * - argument
     - value
   * - ``REGISTER.q``, ``REGISTER.qn``
     - the register's stored value or its complement
   * - ``REGISTER.d``
     - the register's present next state (the net on its D pin in the release layout)
   * - ``NODE``, ``NODE.qn``
     - an earlier gate node, or the complement output of a flop node (``NODE.q`` adds an inverter)
   * - ``PORT``
     - an input port

.. list-table::
   :header-rows: 1

   * - function
     - spares taken
   * - ``inv``, ``buf``, ``nand2``, ``nor2``, ``xor2``, ``aoi22``, ``oai22``
     - one of that kind
   * - ``and2``, ``or2``, ``xnor2``
     - NAND2, NOR2 or XOR2 and an INV
   * - ``flop(CLOCK, D)``
     - the nearest free SDFHx1 of the clock's domain (``flop_core``, or ``flop_fabric`` in an east strip
       cluster or one of the lane 1 channel and middle row clusters that the placement stage gave one)

No tool computes the recipe. Sign-off proves it, since the equivalence check compares the changed
layout with the netlist synthesized from the patched RTL.

Sign-off
--------

A change's configuration includes the product's locked limits, feed points, common file and modes as
the release configuration does, ``signoff/modes_709.toml`` for ``illite_gpm.toml`` and
``illite_gpm_l8.toml``. ``illite_gpm_1500.toml`` includes the 1.5 GHz grade's limits and
``signoff/modes_667.toml``, with the same ``[frozen]`` table and goals. ``design`` names the
generated design description of the grade, and ``[files]`` the new netlist, DEF and GDS. Paths go
through the variable ``eco_dir``, which can be pointed at another output folder
(``-D eco_dir=FOLDER``). ``[frozen]`` starts at the release DEF and keeps base layers, ports, pins,
pin order and outline. Goals allow no added, removed, moved or resized cell, and at most the nets
that the change needs::

    signoff run eco/revision_1/illite_gpm.toml --only lock,design,bench,equiv,frozen,goals
    signoff run eco/revision_1/illite_gpm_1500.toml --only lock,design,bench,equiv,frozen,goals

The limits' goals on bench rates and die area need the bench and placement groups in the same run.

Self-test
---------

``make eco-metal-self-test`` runs each stop of the stage through its own script on the small inputs
of ``tests/cases/eco_metal/`` and passes only when every bad input is refused with the stop's own
message and every good one passes. The router's stop is given a report on its own
(``ECO_METAL_CHECK_REPORT``), without a routing run.

.. list-table::
   :header-rows: 1

   * - stop
     - bad inputs
     - good input
   * - router violations on touched nets (``flow/eco_metal_route.tcl``)
     - a report with a short on a touched net whose name holds a bus bit, and a missing report
     - a report with violations between held wires only
   * - changed cells (``scripts/eco_splice.py``)
     - a patched DEF with one cell added, one removed, one moved and one resized
     - the patched DEF with the release layout's cells
   * - define overrides (``scripts/eco_design.py``)
     - overrides equal to the product's defines with the RTL unpatched, and an override of a define
       that the product does not set
     - ``GPM_REVISION`` one above the product's
