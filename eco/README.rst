Metal-only changes
==================

A metal-only change rewires a copy of a product's release layout. Every cell keeps its master and its
place, so the base layers of the release masks are reused and only metal and via masks are redrawn.
Logic is added on the spare clusters that the placement step put into every region, and the metal
revision field INFO[23:16] is changed by moving a bit's net from one tie cell of its pair to the other.

Each change lives in a folder of ``eco/`` and is built by::

    make eco-metal ECO=revision_1
    make eco-metal ECO=revision_1 PRODUCT=l8

The result goes to ``$(BUILD)/eco_metal/NAME`` (``ECO_METAL_DIR``), and the release layout in
``$(BUILD)/eco`` is only read. The tools behind each step are listed in ``tools/README.rst``.

Contents of a change
--------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - change of the RTL, applied with ``patch -p1`` to a copy of ``rtl/``
   * - ``bench.patch``
     - change of the testbench, applied to a copy of ``tb/`` after the RTL patch
   * - ``recipe.txt``
     - new logic in terms of existing registers' pins and ports, for a logic change only
   * - ``illite_gpm.toml``, ``illite_gpm_l8.toml``
     - sign-off configuration of the change on each product that it is built for
   * - ``README.rst``
     - what the change does, why, and its results

Steps
-----

The stage copies ``rtl/`` and ``tb/`` into ``src/`` of the output folder and applies the patches. A
design description (``design.json``) is written for the copy, with the product's defines and every
RTL and bench file taken from the copy, so that the sign-off bench runs the patched bench on the
patched RTL. The copy is synthesized with the project's synthesis script into ``synth/``.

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

The edit session (``flow/eco_metal.tcl``) applies the edits to the release DEF and removes the wires
of the touched nets. It stops if the cell count changes.

The router moves neighbouring wires and clock trunks when it is given a routed layout, so the
touched nets are routed in a scratch session (``flow/eco_metal_route.tcl``). There every other net is
made special, and each such net with wire within 10 um of a touched net's cells keeps all its shapes
as special wiring, which the router must go around. A held net keeps all of its shapes, because a via
cut off from its wire breaks the minimum area rule. Router violations on touched nets stop the stage.
``scripts/eco_splice.py`` then copies only the touched nets' wiring into the patched DEF, after
checking that their pins agree.

The GDS is merged from the final DEF by ``scripts/gds_merge.py``, and the picture is drawn by
``scripts/layout_picture.py``. ``reports/timing.txt`` gives the worst setup and hold slack at SS and
FF before and after the change, and the worst paths through the touched nets. The release layout is
timed with its own parasitics and the changed one with a fresh extraction.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file in ``ECO_METAL_DIR``
     - contents
   * - ``src/``, ``design.json``
     - patched sources and their design description
   * - ``synth/illite_gpm.v``
     - netlist of the patched RTL, the equivalence reference of sign-off
   * - ``mapping.txt``, ``edits.txt``, ``touched_nets.txt``
     - spares used, revision bits moved, freed gates and the nets routed again
   * - ``final.def``, ``final.v``, ``final.gds``, ``final.png``
     - the changed layout
   * - ``reports/timing.txt``
     - slack before and after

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
     - the SDFHx1 of the clock's domain (``flop_core`` or, in the east strip only, ``flop_fabric``)

No tool computes the recipe. Sign-off proves it, since the equivalence check compares the changed
layout with the netlist synthesized from the patched RTL.

Sign-off
--------

A change's configuration includes the product's locked limits, feed points and common file as the
release configuration does. ``design`` names the generated design description, and ``[files]`` the
new netlist, DEF and GDS. Paths go through the variable ``eco_dir``, which can be pointed at another
output folder (``-D eco_dir=FOLDER``). ``[frozen]`` starts at the release DEF and keeps base layers,
ports, pins, pin order and outline. Goals allow no added, removed, moved or resized cell, and at most
the nets that the change needs::

    signoff run eco/revision_1/illite_gpm.toml --only lock,design,bench,equiv,frozen,goals

The limits' goals on bench rates and die area need the bench and placement groups in the same run.
