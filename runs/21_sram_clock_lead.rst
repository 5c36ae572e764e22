Clock lead of the north-row SRAMs
=================================

The clock tree stage hangs every SRAM clock pin on the register tree behind two buffers of its own
and aims it 60 ps ahead of the mean register arrival (record 09). In layout run 17 four SRAMs missed
that aim by far. Timed again from the sign-off run of record 19 with ``scripts/worst_paths.tcl``
(extracted, SS with OCV, register mean 247.8 ps), they led the mean by:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock (ps)
     - lead (ps)
     - read setup (ps)
   * - ``u_store.u_ram_p0_b0_a0``
     - 245.9
     - 1.9
     - +162.4
   * - ``u_store.u_ram_p0_b1_a0``
     - 230.2
     - 17.6
     - +207.7
   * - ``u_store.u_ram_p1_b0_a0``
     - 227.3
     - 20.5
     - +218.9
   * - lane 8 weight SRAM
     - 226.9
     - 20.9
     - +251.2

The other 24 led by 45 to 66 ps, and their worst read setup slack was +183.7 ps. The read path of
``u_ram_p0_b0_a0`` therefore kept less margin than those of the other 24, so the short lead could not
be accepted as a rule, and the tap choice was mended instead.

A listing of the tree nets near each SRAM clock pin, made in a scratch session on the clock tree
database of run 17, shows why. The clock pins of the north-row template SRAMs lie at the
core's north edge, and lane 8's at the top of the lane field. Within the 120 um that the tap search
covers, the only tree nets there are late leaf-level nets, whose arrival is already near the register
mean, so the best of the four measured taps still ended 40 to 64 ps late against the goal in the
stage's placement estimate. The early nets of the tree (the level-1 and level-2 branches and the
leaf nets of the store's middle row) lie 130 to 170 um away.

An SRAM that ends more than 10 ps from its goal now tries four more nets out to 220 um, through a
``BUFx16f`` tap buffer instead of a ``BUFx8``, because the tap now drives the long wire to the SRAM's
own buffer. An SRAM that finds no better net keeps its near tap and its ``BUFx8``. The SRAMs are
tapped one after another, and each new tap loads the tree a little, so the near search of a later
SRAM can end differently from that of run 17. In run 23 eight SRAMs took a far tap: the weight
SRAMs of lanes 5, 8, 10 and 13 and the template SRAMs ``p0_b0_a0``, ``p0_b1_a0``, ``p1_b0_a0`` and
``r_b1_a0``. The stage log puts all but two within 10 ps of the goal; ``p0_b0_a0`` ends 17.2 ps and
``p0_b1_a0`` 12.5 ps from it.

.. list-table:: Trials from the placed layout of run 17 (6 threads), extracted by the flow, SS
   :header-rows: 1

   * - run
     - far taps
     - SRAM leads (ps)
     - setup at SS (ps)
     - hold at FF (ps)
     - insertion (ps)
   * - 17
     - none
     - 2 to 66
     - +12.5
     - +4.7
     - 167.9 to 283.2
   * - 21
     - ``BUFx8``, 220 um
     - 33.6 to 65.9
     - +15.1
     - +8.1
     - 169.7 to 287.5
   * - 22
     - ``BUFx16f``, 220 um
     - 41.1 to 64.8
     - +15.8
     - +8.4
     - 172.6 to 290.6

Run 22's settings were committed, and run 23 built them from a clean clone at 8 threads. Its stage
figures equal those of run 22 (setup +15.8 ps at SS and hold +8.4 ps at FF after routing, no router
violation), and its GDS has 288 cells, one more than run 17's for the ``BUFx16f`` master. Timed
from its sign-off run (record 24), the 28 SRAMs lead the mean register arrival by 39.9 to 61.9 ps at
SS, and ``p0_b0_a0`` by 39.9 ps, the least. Its read path keeps +144.4 ps of setup slack, the least
of the 28 (``doc/closure.rst``).
