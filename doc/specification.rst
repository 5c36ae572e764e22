Illite-GPM specification
========================

Illite-GPM is the geometric-partition split-mode unit of the decoder pipe. It
sits between motion compensation and the GPM blender and returns, for each
geometric-partition CU from 8x8 to 64x64, the partition mode picked by the
parser's index from the 32 lowest-cost of the 64 modes. It is one flat level on
ASAP7 with the yield-approved cell list, clocked at 709 ps, with 12
``fakeram_256x128`` template SRAMs and 16 ``fakeram_256x64`` weight SRAMs.

Ports, registers, the bit-exact arithmetic, error rules and reset behaviour as
seen from outside are defined in the interface document. This document
describes how the block is built to meet them.

Units and data flow
-------------------

Templates enter on the west edge, pass through the template store and are read
once for every group of LANES modes. Each read beat is broadcast to every lane,
where it is blended, compared with the reconstruction and accumulated into one
cost per lane and pass. The costs of each group go to the rank unit on the east
side, which keeps the 32 lowest keys, and the select unit returns the entry
named by the descriptor.

.. list-table::
   :header-rows: 1
   :widths: 20 22 44 14

   * - Unit
     - Modules
     - Function
     - Registers
   * - Ingress
     - ``gpm_ingress`` (two)
     - Two-entry skid buffer per stream, CU beat count, 16-beat cut
     - 636
   * - Descriptor queue
     - ``gpm_desc_queue``
     - 8-entry FIFO beside its east-edge port
     - 156
   * - Template store
     - ``gpm_template_store``
     - 12 SRAM wrappers, write and read ports, bank select, read register
     - 481
   * - Sequencer
     - ``gpm_sequencer``
     - CU start, template and weight read issue, length discovery, retire
     - 94
   * - Broadcast
     - ``gpm_broadcast``
     - Two register stages fanning the 304-bit beat out to two lane channels
     - 1,403
   * - Lanes
     - ``gpm_lane_field``, ``gpm_lane`` (LANES)
     - Weight SRAM, 8 blend units, absolute difference, adder tree,
       accumulator, weight access port
     - 8,280
   * - Rank
     - ``gpm_rank``
     - Sort of each group of 16, merges, final merge keeping 32
     - 7,208
   * - Select and output
     - ``gpm_select``
     - Entry selection, result format, 4-entry output queue
     - 136
   * - Configuration
     - ``gpm_ahb_slave``, ``gpm_weight_bridge_fabric``,
       ``gpm_weight_bridge_core``
     - AHB-Lite slave, registers, weight access across the clock domains
     - 345

The register counts are those of netlist 4, the netlist of the frozen RTL, read
from the register clock pins that the sign-off timing lists (layout run 23,
sign-off record 24). The two reset synchronizers add four more, for 18,743 in
all. Each lane holds 510 registers, and the lane field 120 of its own for the
weight access port, the weight read selects and the group tags.

The first estimate gave 88,000 instances with 16 lanes, and LANES was to be 16
or 8, whichever came nearer the required 80,000. A first synthesis above 100,000 would
have made the lane field a hardened partition, because the sign-off machine
takes about 110,000 cells in one level. Synthesis of netlist 4 gives 84,152
standard cells and 28 SRAMs (84,180 instances), 18,743 registers and 40,017 um2,
so LANES is 16 and the block is one flat level. The synthesized netlist is flat,
so only registers are counted per unit. After placement, clock tree and repair,
layout run 23 holds 102,008 standard cells besides the SRAMs, with 10,337 tap
cells and 137,810 fill and decap cells.

The lanes run in lock step. Every lane of a channel takes its beat, its valid
bit and its first and last flags from the same broadcast registers, so the valid
chain of each lane equals that of lane 0. A lane never stalls, because a CU
starts only when the result queue has room for its result. Only lane 0's
``cost_valid`` leaves the lane field (``grp_valid``), and the rank unit takes
every lane's cost in the cycle it marks. The ``cost_valid`` of another lane is
read only by that lane's pipeline clock-gate enable and by the assertion that
holds the lanes in step. It keeps the lane's pipeline clock on for one edge
after a pass, when no beat is in the lane, and that edge loads only stages whose
data is no longer used: the accumulator holds because ``valid_e7`` is 0, and
each live beat is captured under its own valid bit. A lane's last-beat flag
therefore changes no result at the ports, only the clocking of that one edge.

The same RTL builds a second product, the eight-lane derivative. It is made
with ``make PRODUCT=l8`` and the usual targets (``make PRODUCT=l8 bench``, for
example). Its design description ``designs/illite_gpm_l8.json`` elaborates the
top ``illite_gpm`` with the define ``GPM_LANES`` = 8, which sets LANES, and its
hand-off views name the cell ``illite_gpm_l8`` so that both products can be held
in one library. It keeps the 12 template SRAMs and the 16 weight SRAMs, two in
each lane. The first eight-lane synthesis gave 64,416 standard cells and 14,800
registers. Its function is described in `Eight-lane derivative`_.

Cycle schedule
--------------

Edges are numbered from E0, the ``core_clk`` edge at which a template SRAM
latches a read address. Stage k is the register loaded at edge Ek. The schedule
below is for the last beat of a CU's last mode pass, which sets the latency.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Unit
     - Register loaded
   * - E0
     - Template store
     - SRAM read address latched, issue command registered
   * - E1
     - Template store, broadcast
     - SRAM read data registered (``rd_*``), weight read request registered
   * - E2
     - Broadcast stage A
     - Bank-selected beat, one copy. Weight SRAM latches its address.
   * - E3
     - Broadcast stage B, lanes
     - One copy per lane channel at the lane inputs. Weight word captured.
   * - E4
     - Blend 1
     - Partial products of w x P0 and (8 - w) x P1
   * - E5
     - Blend 2
     - Exact sum X and the rounding add
   * - E6
     - Blend 3
     - Offset by 512 and saturation to 10 bits
   * - E7
     - Lane
     - Absolute differences and 8-input adder tree
   * - E8
     - Lane
     - Accumulated cost, one per lane and pass
   * - E9
     - Rank
     - Transport to the east strip and sort layer 1
   * - E10 to E13
     - Rank
     - Sort layers 2 to 9
   * - E14 to E16
     - Rank
     - Merge of two sorted groups into 32 (5 layers)
   * - E17 to E19
     - Rank
     - Final merge keeping the 32 lowest (6 layers)
   * - E20
     - Select
     - Entry ``index`` selected and written to the output queue,
       ``split_valid`` high
   * - E21
     -
     - Reserve

The schedule gives a latency of 20 cycles, and the bound is 21. An RTL
assertion checks the bound in every simulation, and a bench run fails on a
failed assertion, so all eleven bench runs of sign-off record 24 held it. No
bench run measures the latency itself. Every cycle added here also lengthens
the dependent chain period.

Template store
--------------

Each of the three rings (P0, P1 and R) holds 1024 beats in two banks of 512,
selected by the parity of the CU number in that stream. Each bank consists of
two 256-word macros interleaved on bit 0 of the beat address. The 12 instances
are named ``u_ram_{p0,p1,r}_b{0,1}_a{0,1}``.

.. list-table:: Word layout
   :header-rows: 1
   :widths: 20 25 55

   * - Ring
     - Bits
     - Contents
   * - P0
     - 111:0, 112, 113
     - Eight 14-bit samples, last flag, cut flag
   * - P1
     - 111:0
     - Eight 14-bit samples
   * - R
     - 79:0, 80, 81
     - Eight 10-bit samples, last flag, cut flag

The spare bits are written 0. The prediction rings share one write pointer per
bank, and the reconstruction ring has its own. A read and a write never reach
one macro in the same cycle. The read wins and the stream waits. Because the
sequencer alternates between the two macros of a bank, a writer to the bank
being read still gets every other cycle, so a repeating mix of one 64x64 and one
8x8 CU takes 64 + 8 = 72 cycles a pair with 16 lanes. The mixed run of
sign-off record 24 measured 72.00 cycles a pair.

The capacity of 1024 beats holds two CTUs of 8x8 CUs (512 beats each). With the
ingress buffers a stream is accepted for 1024 to 1028 beats before its ready
stays low, and the full run of sign-off record 24 measured 1026 on each ring.
The fakeram model drives unknown read data when chip enable is low at an edge, so
read data is registered at the edge right after the read.

Weight store
------------

Each lane owns one weight SRAM (two with 8 lanes). The layout is defined in the
interface document. It stores each shape's modes back to back, so the lane
consumes exactly 8 weights a cycle across mode boundaries and reads one 64-bit
word every two cycles for every shape, including those with an odd beat count.
A CU of B beats and four modes a SRAM uses 2B words.

For the k-th beat of a CU counted across its passes in one SRAM,
k = (g mod 4) x B + b for group g and beat b, the weights are the half
k mod 2 of word base(s) + k div 2. The SRAM is read on even k and the held word
serves the odd k. With 8 lanes, groups 0 to 3 use the lane's first SRAM and
groups 4 to 7 its second, which is why the count restarts at group 4.

Arithmetic
----------

The blend follows the fixed-point rules of "Fixed and Floating Point Packages"
(the slides "Fixed Point is Full Precision Math" and "Quirks: Accumulator", on
resize). Every product and sum is carried at full precision, and one resize at
the end rounds to nearest and saturates (the package's ``fixed_round`` and
``fixed_saturate`` styles, where an exact half goes to the even value).

.. list-table:: Widths
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Width
     - Range
   * - P0, P1
     - 14, signed
     - -8192 to 8191
   * - w
     - 4, unsigned
     - 0 to 15
   * - 8 - w
     - 5, signed
     - -7 to 8
   * - w x P0
     - 18, signed
     - -122,880 to 122,865
   * - (8 - w) x P1
     - 17, signed
     - -65,536 to 65,528
   * - X
     - 19, signed
     - -180,217 to 180,209
   * - rounded X / 128
     - 12, signed
     - -1408 to 1408
   * - sample
     - 10, unsigned
     - 0 to 1023
   * - d
     - 10, unsigned
     - 0 to 1023
   * - cost
     - 17, unsigned
     - 0 to 130,944 (128 x 1023)

Rounding to nearest with ties to even is one addition and a shift:
(X + 63 + X[7]) >>> 7, where X[7] is the lowest bit of the quotient. The
saturation then clamps the sum with 512 to 0 and 1023.

Rank and select
---------------

A compare-exchange element on the 23-bit key {cost, mode} was estimated at
250 ps at the slow corner, so each stage holds two layers. The rank paths close
with a setup slack of +26.4 ps at SS (layout run 23, sign-off record 24). Equal
costs resolve to the lower mode through the key, whatever the arrival order.

Each group of 16 costs (one per lane with 16 lanes, two lane passes with 8) is
sorted by a 16-input network of depth 9 and 61 elements. The first layer shares
E9 with the transport from the lanes. The rank unit has no recurrence and
accepts a group every cycle, while groups arrive at most once every two cycles
(an 8x8 CU with 16 lanes).

Sorted groups 0 and 2, and groups 1 and 3, are merged into sorted lists of 32 by
an odd-even merge of depth 5. Each merge starts at most once every two cycles.
The final merge compares element i of one list with element 31 - i of the
other, keeps the smaller of each pair and sorts the resulting bitonic sequence
of 32 in 5 further layers. The select unit then takes entry ``index``, forms
{error, tag, mode} and writes it to the output queue.

Sequencer
---------

A CU starts when all of these hold:

* the core's synchronized ENABLE is 1,
* a descriptor is queued,
* the prediction and reconstruction rings each hold a complete CU,
* no weight access is being served,
* the output queue has room for the CU together with every CU in flight.

The sequencer issues the CU's B = (W+H)/8 beats from the descriptor's size once
for each of the 64/LANES groups, back to back, and the next CU follows with no
gap when it is ready. Each issued beat carries a command with its group, first
and last flags of the pass, and the weight read address and half.

The stored lengths come from the last and cut flags read back during the first
pass. When a ring's last flag is not among the descriptor's beats, extra reads
after the last pass (with the command marked invalid, so the lanes ignore them)
find it, at most at beat 15. The next CU then starts S - B + 4 cycles late,
where S is the larger stored count, so at most 20 - B. The CU's error is the
mismatch of the three counts or either cut flag, and it is pushed with the index
and tag to the select unit in CU order. Each ring's read base then moves past
its own stored last beat.

Clocks and crossings
--------------------

``core_clk`` (709 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. Every signal
between them passes one of the crossings below, each behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - CTRL.ENABLE
     - fabric to core
     - Two-flop synchronizer (``gpm_sync``)
   * - STATUS.BUSY
     - core to fabric
     - Two-flop synchronizer
   * - STATUS.CORE_RESET
     - core to fabric
     - Two-flop synchronizer of the core's synchronized reset
   * - MISMATCH events
     - core to fabric
     - Toggle synchronizer
   * - Weight request (level) with write flag, SRAM, word and 64-bit data
     - fabric to core
     - Held-data handshake. The level passes a two-flop synchronizer, and the
       payload is loaded at the same edge as the level rises and held until
       the acknowledge has drained.
   * - Weight acknowledge (level) with accept flag and 64-bit read data
     - core to fabric
     - Held-data handshake, the same way round
   * - ``core_rst_n``, ``fabric_rst_n``
     - pin to domain, and ``fabric_rst_n`` also to the core domain
     - Reset synchronizer (``gpm_reset_sync``)

Every crossing path is constrained by ``set_max_delay`` of one core period
(709 ps, ignoring clock latency) with its hold check removed. The bound keeps
each payload ahead of its level. The receiver uses a payload no earlier than
two of its own edges after the level reached its first synchronizer stage, at
least 1.42 ns after launch, while the payload arrives within 709 ps. The
crossing check of sign-off record 71 finds 187 crossing paths, and every one of
them belongs to a scheme of the table.

The same bound orders register writes against weight accesses. A write of
CTRL.ENABLE takes effect at the edge that ends its data phase, and a commit or
read raises its request at the earliest one fabric cycle later. The ENABLE
synchronizer shows the new value at most 709 ps + 3 x 709 ps = 2.84 ns after
that edge, and the request is seen no earlier than 2.5 ns + 709 ps = 3.21 ns
after it. The core therefore always decides a weight access with the ENABLE
value written before it. The core side completes an accepted access and raises
its acknowledge within 8 ``core_clk`` cycles. With no CU in flight, a commit or
read then ends about 24 ns (10 fabric cycles) after its address phase: 2.5 ns to
the request, 2.84 ns through the core synchronizer, 5.67 ns for the access,
8.21 ns through the fabric synchronizer and two fabric cycles for the response.
A request that must wait for the previous acknowledge to drain adds about
5 fabric cycles. Both stay within the interface's bound of 24 fabric cycles,
which the ahb, cases and resets runs of the bench hold every accepted access to.
All three pass in sign-off record 24.

The source flop of the MISMATCH toggle synchronizer must not be cleared by the
core reset, because a toggle from 1 to 0 would reach the fabric side as an
event, and the reset would undo a toggle that the fabric side has not yet
sampled. It is cleared by the fabric reset, which reaches it through a reset
synchronizer of its own on ``core_clk`` (``u_fabric_reset_core_sync``), so a
four-state simulation starts it known. The fabric side follows the synchronized
toggle during its own reset, so the toggle that the fabric reset clears is never
seen as an event, and the slave takes every event that reaches it.

Resets
------

Each domain has one reset synchronizer of two ``DFFASRHQNx1`` flops. It asserts
with the pin and releases after two clock edges. Its output resets every other
flop of the domain synchronously, and every clock-gate enable is forced on
during reset, so gated flops are cleared at the first edge. The MISMATCH toggle
is the exception: a second synchronizer on ``core_clk`` resets it from
``fabric_rst_n``. The port-facing
flops that drive ``pred_ready``, ``recon_ready``, ``desc_ready`` and
``split_valid`` take the synchronizer output asynchronously. The AHB front end
(address phase capture and ``ahb_hreadyout``) is reset asynchronously by the
``fabric_rst_n`` pin itself. Because AHB-Lite releases HRESETn on a
``fabric_clk`` edge, the front end can accept a transfer in the first cycle
after reset and hold ``ahb_hreadyout`` low until the rest of the slave leaves
reset.

A core reset alone clears the ingress, rings, descriptor queue, pipeline and
output queue. The fabric side sees it through the CORE_RESET synchronizer, ends
a waiting weight access with ERROR and drops its request. A fabric reset alone
clears CTRL and STATUS.MISMATCH and drops any request. The core sees ENABLE fall,
finishes an access it has already accepted and the CUs in flight, and starts no
new CU. In both cases the handshake payload registers are not reset, so a
reset on one side can never change a payload that the other side is still
taking. When both resets overlap, each side clears its own half of the
handshake, and the two chains below still bound the time until the handshake is
idle.

The minimum length is set by the longest chain of events that must finish
before the domain leaves reset. A synchronizer output is taken to follow its
input within 709 ps (the crossing bound) plus three edges of its clock, one of
which may be lost to metastability. The pipeline needs one edge, because every
control flop has the synchronous reset and gated flops are clocked during
reset, so its length of 21 stages does not add.

.. list-table:: Core reset alone (from the pin falling)
   :header-rows: 1
   :widths: 64 18 18

   * - Event
     - Step (ns)
     - Time (ns)
   * - CORE_RESET at the fabric synchronizer output (0.709 + 3 x 2.5)
     - 8.21
     - 8.21
   * - Waiting access ended and request dropped at the next fabric edge
     - 2.50
     - 10.71
   * - Request fall at the core synchronizer output (0.709 + 3 x 0.709)
     - 2.84
     - 13.55
   * - Less the core's own release, at least one core period after the pin
       rises
     - -0.71
     - 12.84

.. list-table:: Fabric reset alone (from the pin falling)
   :header-rows: 1
   :widths: 64 18 18

   * - Event
     - Step (ns)
     - Time (ns)
   * - Request cleared at the first fabric edge
     - 2.50
     - 2.50
   * - Request fall at the core synchronizer output
     - 2.84
     - 5.34
   * - An access accepted just before completes (8 core cycles) and the
       acknowledge drops one cycle later
     - 6.38
     - 11.72
   * - Acknowledge fall at the fabric synchronizer output (0.709 + 3 x 2.5)
     - 8.21
     - 19.93
   * - Less the fabric release, two fabric edges after the pin rises
     - -5.00
     - 14.93

.. list-table:: MISMATCH toggle in a fabric reset (from the pin falling)
   :header-rows: 1
   :widths: 64 18 18

   * - Event
     - Step (ns)
     - Time (ns)
   * - Toggle cleared by the core synchronizer, at the second core edge if
       the first is lost to metastability
     - 1.42
     - 1.42
   * - Toggle at the fabric synchronizer output (0.709 + 3 x 2.5)
     - 8.21
     - 9.63
   * - Followed by the fabric side at the next fabric edge
     - 2.50
     - 12.13
   * - Less the fabric release, two fabric edges after the pin rises
     - -5.00
     - 7.13

The longest chain needs 14.93 ns, which is 5.97 fabric cycles or 21.1 core
cycles. With a margin of about one fabric cycle, each reset pin is held low for
at least 7 ``fabric_clk`` cycles (17.5 ns) and at least 25 ``core_clk`` cycles
(17.7 ns), with both clocks running. The same figures cover both resets
together, in either order. The bench holds its resets for these minimums, and
the resets run passes in sign-off record 24. The four-state reset simulation of
``make check-reset``, run with the own checks of layout run 23, holds the core
reset for 17.725 ns and finds no unknown control output afterwards, in the RTL
and in the synthesized netlist.

Scan
----

Scan uses 16 chains, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge.
Chains 0 to 14 hold the ``core_clk`` flops, balanced in length, and chain 15 all
``fabric_clk`` flops, so no chain crosses a clock domain and no lockup latch is
needed. Plain flops are replaced by their scan twins of the same Vt and drive
after the floorplan, and the chains are stitched by location after the first
global placement. No chain ends on the first stage of a synchronizer, so a
metastable stage never drives a scan output directly. The reset synchronizer
flops and the asynchronous-reset port flops have no scan twin in the library
and stay off the chains. The clock gates take ``scan_en`` on their test enable.
In the shift mode both clocks run at 10 ns and ``scan_en`` is timed as an input
with the shift budget of the scan ports, 0 to 3 ns after the mean register
arrival of either clock. Its tree to the scan inputs' select pins and the clock
gates' test enables is so checked at 10 ns, which covers the change from shift
to capture of a stuck-at test. In the functional mode ``scan_en`` is held at 0.

Layout run 69 stitches 18,754 flops. Chains 0 to 14 hold 1,238 or 1,239 flops
each and chain 15 holds 183. The 15 flops left off the chains are the six
reset synchronizer flops, the four core port flops and the five flops of the AHB
front end. The scan shift simulation (``make check-scan``) passes on every chain
of layout run 69. The layout flow builds the scan enable tree with ``scan_en``
held at 0, and a scripted stage on the routed database then buffers the scan
enable pins that miss hold in the shift mode: layout run 26 is run 23 with two
such buffers. The shift mode closes with +5.25 ns of setup slack at SS on the
scan enable tree, and its hold slack on the scan enable pins is +19.2 ps at FF
(sign-off record 27 and a session on its parasitics).

Floorplan
---------

The core is a rectangle near 2:1, sized so that standard cells and macros fill
62% of it at the floorplan:

.. code-block:: text

   A_cells = A_synthesis + N_flops x (A_scan_flop - A_flop)
   A_core  = (A_cells + A_macros) / 0.62
   height  = sqrt(A_core / 2), rounded up to 2.16 um
   width   = A_core / height, rounded to 0.432 um

The scan flop ``SDFHx1`` has 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``,
so each flop grows by 25%. The macros take 12 x 16.72 x 84 um plus
16 x 16.72 x 42 um, 28,090 um2 in all. The first estimate was 88,000 instances
at 0.135 um2 a cell, 11,900 um2 of cells and a core of 64,500 um2 (360 um by
180 um). At the floorplan of layout run 23, netlist 4 has 12,498.3 um2 of cells
and 1,365.4 um2 of scan growth for 18,730 flops. The core comes out at
364.176 um by 185.760 um (67,649 um2), with an aspect ratio of 1.96 and 62.0%
utilization, and the die adds a margin of 2.16 um on every side
(368.496 um by 190.080 um). The floorplan check holds the utilization to
62 +/- 2% and the aspect ratio between 1.8 and 2.2. After placement, clock tree
and repair the standard cells, tap cells and SRAMs take 43,936 um2, 64.9% of the
core (layout run 23, sign-off record 24).

.. list-table:: Regions, west to east (layout run 23)
   :header-rows: 1
   :widths: 18 14 68

   * - Region
     - Width
     - Contents
   * - Ingress strip
     - 15.12 um
     - Stream input registers and skid buffers beside the west pins
   * - Template store
     - 148.92 um
     - 12 ``fakeram_256x128`` in six columns of two (north and south),
       100.32 um of macros and three channels of 16.2 um that hold the write
       and read logic
   * - Lane field
     - 150.04 um
     - 16 ``fakeram_256x64`` in four columns of four, 66.88 um of macros and
       two channels of 41.58 um, each holding the logic of the eight lanes
       beside it and the second broadcast stage
   * - East strip
     - 50.10 um
     - Rank, select, output queue, descriptor queue, sequencer,
       configuration and the crossings

The macros keep N or FN orientation, so that their M4 pins, all on one side,
are reached on track. Columns are mirrored in pairs so that the pins face the
channel between them. In each column the macros are stacked from the north and
south core edges, and the two halves stand 17.76 um apart in the store and
16.61 um apart in the lane field. That band runs across the whole core as the
middle row of cells and carries the template buses to the lanes. Soft placement
blockages 4.32 um deep keep the placer from packing the channel mouths on the
middle row. Every macro has a halo of 1.08 um on each side that does not abut
another macro or the core edge. Stacked weight SRAMs stand 0.576 um apart,
because the upper one's lowest pin lies too near the lower one's metal to be
reached otherwise.

.. list-table:: Pins (layout run 23)
   :header-rows: 1
   :widths: 14 48 24 14

   * - Edge
     - Ports
     - Layers
     - Count
   * - West
     - ``pred_*``, ``recon_*``
     - M4, M6
     - 342
   * - East
     - ``desc_*``, ``split_*``, ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - M4, M6
     - 167
   * - North (middle)
     - ``core_clk``, ``core_rst_n``
     - M7
     - 2
   * - South
     - ``scan_*``
     - M5, M7
     - 33

Signals route on M2 to M7. The supply uses M1 and M2 rails, straps over the
SRAMs that reach their M4 supply pins, and main straps on M8 and M9. Between
the rails and the main straps a mesh of M5, M6 and M7 straps carries the
current down. A cell row draws its current through single-cut via stacks from
the rails to M5, and the two-cut V5 arrays at each M5 and M6 crossing are the
narrowest point above them, so the M5 and M7 pitches set how much current each
crossing carries. M6, the busiest signal layer, keeps the wider pitch, and M8,
which carries no signal, is as dense as M9.

.. list-table:: Power grid, pitches per net (layout runs 17 to 23)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2 rails
     - 0.018
     - every row
   * - M5
     - 0.12
     - 5.4
   * - M5 over the SRAMs
     - 0.12
     - 2.16
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.544
     - 5.4
   * - M8
     - 1.6
     - 10.8
   * - M9
     - 1.6
     - 10.8

The grid of layout run 15 had M5 at 10.8 um, M7 and M8 at 21.6 um and the SRAM
straps at 4.32 um. Its sign-off (record 16) failed the static drop
with 5.55% on VDD and 4.39% on VSS, and the drop sat in the M5 to M7 levels
(record 17 in ``runs/`` traces it). Layout run 17 brought in the grid above and
met the limit with 1.69% on VDD and 2.05% on VSS (record 19). Layout run 23
keeps that grid.

The block's supply pins are on M9, and the decoder top feeds them at discrete
points on M9, never along whole straps. The M9 straps were first estimated at
about 10 um over the lane field and wider elsewhere. The layout uses 10.8 um per
net over the whole core. Feed points lie on every M9 strap, 20 um apart along it
over the lane field and 40 um apart elsewhere, 221 points on VDD and 226 on VSS
(``signoff/feed_points.toml``). The sign-off drop analysis of record 24 uses
these points and meets the limit, so the pitches stand.

Spare cells
-----------

Spare cells let a logic fix after tapeout change metal only. They are placed in
clusters, and each cluster holds the cells below, all of the approved list and
RVT, so that no spare adds to the SLVT share.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inversion, and with NAND2 or NOR2 any AND or OR
   * - ``NAND2x1``
     - 2
     - any two-input function, with the inverters
   * - ``NOR2x1``
     - 2
     - the same, and a synchronous reset term
   * - ``BUFx2``
     - 1
     - a repeater on a long ECO net
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way multiplexer or an and-or term in one cell
   * - ``XOR2x1``
     - 1
     - comparison and parity
   * - ``SDFHx1``
     - 1 (2 where ``fabric_clk`` needs one)
     - a new register, the design's own scan flop
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

A cluster takes about 1.5 um2. The 16-lane block has 82 clusters (1,005 cells)
and the derivative 72 (890 cells), 0.8% and 1.0% of their placed
standard-cell area. Every input of a spare, the flop's D, SI,
SE and CLK pins included, is on the cluster's tie net, and every output is open.
The gates and the tie cell are ``dont_touch``, so that repair and clock tree
synthesis leave them as inserted. The flops are left free, because a
``dont_touch`` flop stops the clock tree builder. With CLK tied low they are on
no clock tree, and they are inserted after the chains are stitched, so they are
in no scan chain.

The placement stage inserts the clusters after global placement and before
legalization. It finds the regions that hold standard cells from the macros'
boxes and halos: the full-height strips between macro columns (the ingress
strip, the three store channels, the two lane channels and the east strip) and
the middle row above each group of abutting macro columns. Clusters lie on
lines along the long side of each region, at equal steps of no more than 30 um.
A logic cell at a distance a across the line and b along it from its nearest
cluster is within reach when a^2 + b^2 <= r^2. The reach is R = 20 um, and r is
R less 2.5 um for the spread of a cluster's cells after legalization, so
r = 17.5 um. With n lines across a region of width w, a = w / 2n, and the step
along a line is the smaller of 30 um and 2 sqrt(r^2 - a^2). Each region takes
the n that needs the fewest clusters. The 16-lane lane channels (39.42 um of
free width) and east strip (49.02 um) get two lines, the derivative's east strip
(76.45 um) three, and every other region one. The first derivation, without
the 2.5 um, left five port buffers in a corner of the derivative's east strip
up to 20.5 um from a spare. The reach is set by the ECO that uses a spare:
20 um of wire on M2 to M4 adds a few femtofarads and a few picoseconds to a
gate at SS, so a spare in reach behaves like the gate it replaces.

A used spare flop is clocked from a free-running leaf net of the domain it
serves, never from a gated branch, and takes that domain's synchronous reset
through spare gates. Flops for ``fabric_clk`` use are named ``_flop_fabric``,
and all other flops are counted for ``core_clk``. Every east strip cluster
holds a fabric flop. The ``fabric_clk`` logic (the AHB-Lite slave and the
fabric side of the weight bridge) is not fenced, however, and the placer
spreads its 190 registers from about x = 263 um on the 16-lane block and 243 um
on the derivative, in and beside the lane 1 channel, to the east strip. The placement stage therefore finds the
``fabric_clk`` registers after global placement by tracing the clock net from
the ``fabric_clk`` port through buffers, inverters and clock gates. While a
register has no fabric flop within r, the cluster that reaches the most such
registers gets a fabric flop, and a tie goes to the first cluster in site
order. On the release 1.4 layouts the 16-lane block gets five more fabric flops
in this way and the derivative two, all in the lane 1 channel. A different
netlist or floorplan can move these flops to other clusters, and the placement
log then gives the new counts per region.

A spare cell that an ECO uses is no longer spare, so each ECO record states
which spares it took. The counts per region, kind and domain are given below,
and ``make check-spares`` checks them on the final layout. The check also
traces both clocks from their ports. Every register of a domain must have a
spare flop of that domain within R. Once the clock tree is built, a
``fabric_clk`` register must also have a spare flop within R that has a
free-running ``fabric_clk`` leaf net within R, measured to the net's driver or
to any register on it, since an ECO can tap the net anywhere. Leaves behind a
clock gate do not count. A placed layout has no leaf nets yet, so there the
leaf part is reported as not judged.

The same distance is reported for ``core_clk`` but not judged. Every register
of the rank unit sits behind one of its clock gates, so the east strip has no
free-running ``core_clk`` leaf near the rank unit (up to 88 um away on the
release 1.2 layout, 62 um on release 1.4's and 90 um on the derivative's). A
core register added there by a metal-only change must be clocked over that
distance, or from a gated leaf whose enable it can share.

.. list-table:: Spare cells of illite_gpm
   :header-rows: 1

   * - Region
     - Clusters
     - INVx2
     - NAND2x1
     - NOR2x1
     - BUFx2
     - AOI22x1
     - OAI22x1
     - XOR2x1
     - SDFHx1 ``core_clk``
     - SDFHx1 ``fabric_clk``
     - TIELOx1
   * - ingress
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 0
     - 7
   * - store0
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 0
     - 7
   * - store1
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 0
     - 7
   * - store2
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 0
     - 7
   * - lane0
     - 14
     - 28
     - 28
     - 28
     - 14
     - 14
     - 14
     - 14
     - 14
     - 0
     - 14
   * - lane1
     - 14
     - 28
     - 28
     - 28
     - 14
     - 14
     - 14
     - 14
     - 14
     - 5
     - 14
   * - east
     - 16
     - 32
     - 32
     - 32
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
   * - middle0
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
   * - middle1
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle2
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle3
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle4
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle5
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
   * - Total
     - 82
     - 164
     - 164
     - 164
     - 82
     - 82
     - 82
     - 82
     - 82
     - 21
     - 82

.. list-table:: Spare cells of illite_gpm_l8
   :header-rows: 1

   * - Region
     - Clusters
     - INVx2
     - NAND2x1
     - NOR2x1
     - BUFx2
     - AOI22x1
     - OAI22x1
     - XOR2x1
     - SDFHx1 ``core_clk``
     - SDFHx1 ``fabric_clk``
     - TIELOx1
   * - ingress
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 6
     - 0
     - 6
   * - store0
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 6
     - 0
     - 6
   * - store1
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 6
     - 0
     - 6
   * - store2
     - 6
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
     - 6
     - 6
     - 0
     - 6
   * - lane0
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 0
     - 7
   * - lane1
     - 7
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
     - 7
     - 7
     - 2
     - 7
   * - east
     - 24
     - 48
     - 48
     - 48
     - 24
     - 24
     - 24
     - 24
     - 24
     - 24
     - 24
   * - middle0
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
   * - middle1
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle2
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle3
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle4
     - 2
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 2
   * - middle5
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
   * - Total
     - 72
     - 144
     - 144
     - 144
     - 72
     - 72
     - 72
     - 72
     - 72
     - 26
     - 72

Revision field
--------------

INFO.REVISION (bits 23:16) gives the revision of the layout. Bits 23:20 number
the base layout, a new mask set (0 for release 1.2, 1 for release 1.3, 2 for
release 1.4), and bits 19:16 its metal revision, 0 in a base layout. A new base
layout must take a new base number, so that software can tell it from the mask
set it replaces. Each product's design description sets the define
``GPM_REVISION`` (32, that is 0x20, for the release 1.4 layouts), which
synthesis, the equivalence check and the testbench all read. Each bit comes from
its own pair of tie cells in ``gpm_revision``, a ``TIEHIx1`` named
``u_config.u_slave.u_revision.g_bit[i].u_tie_high`` and a ``TIELOx1`` named
``...u_tie_low``. The parameter REVISION only selects which cell of each pair
drives the bit. Both cells carry ``dont_touch`` in the RTL, so synthesis keeps
the unused one and folds no constant into the read multiplexer. The placement
stage holds the pairs at the east edge, 6 um inside the ``ahb_hrdata[16+i]``
pins, during global placement, which draws the multiplexer gates that they feed
into the east strip. It then places each pair beside the gate that its bit feeds
and sets the cells and their nets ``dont_touch``. A metal revision moves the
bit's net from one cell of the pair to the other, so each changed bit costs one
rerouted net and no cell.

Metal-only changes
------------------

A fix after tapeout is made as a metal-only change of a release layout. The
frozen design's RTL, scripts and database stay as they are. The change is a
folder of ``eco/`` that holds a patch of the RTL, a patch of the testbench that
checks the new behaviour, for new logic a short recipe of it in terms of the
existing registers' pins and the ports, and a sign-off configuration for each
product it is built for. ``make eco-metal ECO=NAME`` (with ``PRODUCT=l8`` for the
derivative) patches a copy of the sources, synthesizes the copy and edits a
copy of the release layout into ``build/eco_metal/NAME``. The release layout is
only read. ``eco/README.rst`` describes the steps and the recipe format.

The rules are these:

* Every cell keeps its master and its place, so only metal and via masks
  change. Logic is built from free spares, and a gate that loses its last load
  is disconnected and stays placed.
* A revision change moves each changed bit's net within its tie pair and
  touches nothing else.
* Each gate of a recipe takes the nearest free spare of its kind to the logic
  that it joins. AND, OR and XNOR are composed from NAND2, NOR2, XOR2 and INV.
* A used spare flop is clocked from a leaf net of its domain that the clock
  port reaches through buffers alone, never from a gated branch. It takes its
  domain's synchronous reset through spare gates. A ``fabric_clk`` register
  takes the nearest free ``flop_fabric`` spare to the logic that it joins,
  wherever it lies: every east strip cluster holds one, and the clusters that
  the placement stage gives one more, in the lane 1 channel on the release 1.4
  layouts (section Spare cells), hold the others. On both release 1.3 layouts
  ``enable_clear`` takes an east strip flop.
* Only the touched nets are routed. The router otherwise moves neighbouring
  wires and clock trunks, so it runs in a scratch session in which every other
  net is held as special wiring, and the touched nets' new wiring is spliced
  into the patched layout.
* The change's sign-off configuration includes the product's locked limits (for
  a 16-lane change, one configuration for each speed grade) and
  has a ``[frozen]`` table that starts at the release layout and keeps its
  base layers, ports, pins, pin order and outline. Its own goals allow no added,
  removed, moved or resized cell and no more rerouted nets than the change
  needs. Equivalence is proved against the netlist of the patched RTL, and the
  patched bench runs in the function group.

A change folder may also carry define overrides (``defines.json``), which the
stage merges into its copy's design description. An override may only change a
define that the product already sets. Two changes qualified the stage on the
release 1.3 layouts. ``revision_1`` overrides ``GPM_REVISION`` to 17 (0x11,
metal revision 1 of base layout 1) and reroutes one net. ``enable_clear`` clears
CTRL.ENABLE at the rise of STATUS.CORE_RESET and takes three NAND2, two INV and
a ``fabric_clk`` spare flop. Neither applies to the release 1.4 layouts, so no
build target or CI step makes them. They stay in ``eco/`` and are built at
commit 31c20d6, the last commit with the release 1.3 RTL. Their records are in
``runs/``.

Clocking
--------

``core_clk`` enters at the middle of the north edge. The router's clock tree
step builds one balanced tree of SLVT buffers (``BUFx4`` to ``BUFx24``), routed
on M4 to M7, instead of the trunk on M6 and M7 with a subtree for each region
that was first estimated. Insertion delay is at most 380 ps at the slow corner
with 5% OCV, from the pin to every sink, SRAM clock pins included.

Each SRAM clock pin hangs on the register tree behind a ``BUFx4`` beside the pin
and a tap buffer on a tree net, and aims 60 ps before the mean register arrival,
which gives hold margin at the SRAM inputs and time on the read data. The tap is
the best of four tree nets within 120 um, through a ``BUFx8``. An SRAM that
would still end more than 10 ps from its goal tries four more nets out to
220 um through a ``BUFx16f``, because the tap buffer then drives the long wire
to the SRAM's own buffer. The clock pins of the north-row template SRAMs and of
lane 8 have only late leaf nets within 120 um, and in layout run 17, before the
farther taps, four of them led the mean by only 2 to 21 ps (sign-off record 19).
In layout run 23 eight SRAMs take a farther tap, those four among them.

The first estimate split the insertion into 220 ps for the trunk, 120 ps for the
region subtrees and 40 ps for the clock gates. The built tree does not split by
region (a scratch listing of the routed database of layout run 23 found buffers
at every level that drive registers of two or more regions), so the estimated
split has no measured counterpart. The figures below were read on the late path
at SS with OCV and the flow's extraction.

.. list-table:: Clock tree of ``core_clk`` (layout run 23)
   :header-rows: 1

   * - Figure
     - Value
   * - Registers, SRAM clock pins
     - 18,553, 28
   * - Clock at the registers
     - 255.1 to 290.6 ps
   * - Clock at the SRAM clock pins
     - 172.6 ps (early path) to 222.0 ps

The register and SRAM figures are those of ``make check-insertion`` on layout
run 23, and the largest, 290.6 ps, leaves 89.4 ps below the limit. Timed from
the sign-off run of record 24, the SRAM clocks lead the mean register arrival
by 39.9 to 61.9 ps at SS. Six lead by less than 50 ps, the least being
``u_store.u_ram_p0_b0_a0`` (39.9 ps) and the weight SRAMs of lanes 10 and 11
(44.7 and 46.9 ps). The arrival at the registers at each corner, as the
sign-off timing reports it, is given in the integration notes.

``fabric_clk`` enters on the east edge and clocks the configuration logic, the
AHB-Lite slave and the fabric side of the weight bridge: 190 registers behind
two levels of buffers. This logic is not fenced, and on layout runs 69 and 70
the placer spreads it from about x = 263 um (243 um on the derivative), in and
beside the lane 1 channel, to the east strip (section Spare cells).

Speed grades
------------

The 16-lane layout is signed off twice, as ``illite_gpm`` with ``core_clk`` at
709 ps and as the 1.5 GHz grade ``illite_gpm_1500`` at 667 ps. Both grades are
the same mask set, GDS, netlist and parasitics. The limits of the faster grade
differ only in the core period and in the crossing and reset bounds, which are
one core period. The port budgets stay in picoseconds, because the neighbours'
delays do not shrink with the clock, so at 667 ps a port path keeps 42 ps less
inside the block. The eight-lane derivative has only the 709 ps grade.

The functional constraints take the period from one variable,
``CORE_PERIOD_PS``, which sets the clock, the reset bound and both crossing
bounds. Each sign-off configuration sets it in its modes (709 or 667), and the
build sets it per product: the 16-lane block is synthesized and laid out at
667 ps, the derivative at 709 ps. The constraints stop with an error when the
variable is missing.

Timed at 667 ps on its sign-off parasitics, release 1.2's 16-lane layout missed
by 20.8 ps, with 5,020 ``core_clk`` endpoints below +42 ps (``make endpoints``
lists them by class). Each failing class was restructured in the RTL, with the
function unchanged:

.. list-table:: Restructured stages
   :header-rows: 1
   :widths: 22 18 60

   * - Class
     - Release 1.2 at 667 ps
     - Structure
   * - lane cost tree
     - -20.8 ps
     - A Wallace tree of 3:2 compressors on the bit columns of the eight
       magnitudes, four levels deep, with one carry-propagate adder. The
       eight ``negative`` bits enter column 0 at the latest level that keeps
       the depth.
   * - lane blend
     - -8.2 ps
     - The three rows are summed in carry-save, one row of 3:2 compressors,
       and one adder.
   * - rank
     - -4.3 ps
     - Each compare-exchange selects its key in groups of four bits, each
       group by a parallel-prefix compare from the top of the key down to that
       group, so no single select net spans the 23-bit key.
   * - descriptor port
     - -0.7 ps
     - ``desc_valid`` and ``desc_data`` load one input register, which writes
       the queue one edge later. The queue still holds 8 descriptors.
   * - result port
     - -3.0 ps
     - ``split_ready`` loads only the ``split_valid`` flop, and the queue and
       the credit count follow one edge later.
   * - reconstruction and prediction ``_last``
     - +15.4 ps
     - The ``_last`` flags load only registers, and the beat count and the
       dropping flag are corrected from registers one edge later. This class
       was below the 20 ps of extra margin that the port classes need.

The port changes move some answers by one edge, as the interface states, and
keep the handshake rules. Trial synthesis at 667 ps showed that synthesis had
already built a compressor tree from the chain of additions: the written tree
and the carry-save blend measured 574.7 and 575.2 ps of data arrival against
567.5 and 580.7 ps before, within the spread from one synthesis to the next.
The rank's worst register-to-register delay fell from 629.4 to 543.6 ps, and the
in-chip parts of the descriptor, result and ``_last`` cones to one or two gates.
The latency schedule keeps its reserve cycle. The layout's slack by class at
both periods is in the run record of layout runs 48 to 51.

Budgets
-------

.. list-table:: Targets and results (layout run 23, sign-off record 24)
   :header-rows: 1
   :widths: 20 38 42

   * - Target
     - Value
     - Measured
   * - Core clock
     - 709 ps
     - setup slack +21.2 ps at SS, +120.4 ps at TT, +162.6 ps at FF
   * - Fabric clock
     - 2.5 ns, asynchronous
     - met at every corner
   * - Scan shift
     - 10 ns, both clocks
     - setup slack +6.32 ns at SS
   * - Uncertainty
     - setup 21 ps, hold 8 ps
     -
   * - Modes
     - ``func``, ``shift``
     - both signed off
   * - Corners
     - SS 0.63 V 100 C with 5% OCV for setup and hold, FF for hold
     - hold slack +8.3 ps at FF, +28.2 ps at SS, +16.1 ps at TT
   * - Input delay
     - predictions 250 ps, reconstruction 320 ps, descriptors 355 ps
     - met, see the port budgets
   * - Output delay
     - split result 285 ps
     - met
   * - AHB-Lite
     - 1.25 ns each way
     - met
   * - Insertion delay
     - at most 380 ps
     - 290.6 ps (``make check-insertion``)
   * - SLVT
     - at most 28% of instances
     - 23.6% (``make check-cells``)
   * - Hold buffers
     - under 7% of cell area
     - 3.31% (``make check-hold``)
   * - IR drop
     - 3% per rail
     - 1.65% on VDD, 1.70% on VSS

The figures from ``make check-insertion``, ``make check-cells`` and
``make check-hold`` are the project's own checks on layout run 23.

Stage delay
~~~~~~~~~~~

At SS the period of 709 ps loses 21 ps of uncertainty, leaving 688 ps. A scan
flop (``SDFHx1``, RVT) adds about 100 ps of clock-to-output at a light load and
40 ps of setup, and 5% OCV on an uncommon clock path of up to 150 ps costs
about 15 ps. The logic and wire between two flops therefore gets
(688 - 100 - 40 - 15) / 1.05, about 510 ps before derate. Two compare-exchange
layers of about 250 ps each fill a rank stage, which made the rank paths the
expected critical ones and the main users of SLVT cells. In layout run 23 the
worst setup path at SS lies in lane 4, from a blend register into the adder
tree, with +21.2 ps, and the rank paths close with +26.4 ps (sign-off record 24).

The SRAM models have only a typical timing view, so their 218 ps access time
and 50 ps setup take a 10% derate (240 ps and 55 ps). Clocked 60 ps early, an
SRAM delivers read data 180 ps after the mean clock arrival, leaving about
430 ps to the read register, and its address path gets about 435 ps. At SS the
read data reaches its registers with a slack of +144.4 ps and the SRAM inputs
with +53.2 ps (layout run 23, sign-off record 24). These SRAM figures, derived
and measured, are estimates, since they rest on the typical-only models.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers. The
neighbours' registers hang on the same synchronous trunk under the same
insertion limit, so the port constraints take the block's mean register arrival
at each corner as the clock of the outside registers, and the neighbours'
latency is modelled that way rather than from the clock pin. Registers on port
paths are held within 30 ps of that mean, which is included in the derived room
below. The 886 port registers of ``core_clk`` lie within 11.0 ps of the mean at
SS and 10.5 ps at FF (layout run 23, sign-off record 24). Each stream budget
applies both ways (the ready outputs take their stream's delay, and
``split_ready`` takes the result's).

.. list-table:: Port budgets, derived room and measured slack at SS (layout run 23, sign-off record 24)
   :header-rows: 1
   :widths: 30 12 30 28

   * - Path
     - External
     - Derived room for the block (after uncertainty, skew, flop and derate)
     - Measured slack
   * - ``pred_*`` in, ``pred_ready`` out
     - 250 ps
     - 350 ps in, 290 ps out
     - +70.0 ps in, +251.4 ps out
   * - ``recon_*`` in, ``recon_ready`` out
     - 320 ps
     - 285 ps in, 225 ps out
     - +27.1 ps in, +160.5 ps out
   * - ``desc_*`` in, ``desc_ready`` out
     - 355 ps
     - 250 ps in, 190 ps out
     - +32.2 ps in, +147.8 ps out
   * - ``split_*`` out, ``split_ready`` in
     - 285 ps
     - 260 ps out, 315 ps in
     - +223.0 ps out, +79.2 ps in
   * - ``ahb_*``
     - 1.25 ns
     - 1.1 ns each way
     - +569.5 ps in, +701.6 ps out

The descriptor ports have the least room, which is why the descriptor queue and
its ready flop sit in the east strip beside the port.

Latency and dependent chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency L from the last template read to ``split_valid`` is 20 cycles in
the schedule above. The bound is 21 cycles, which the RTL assertion holds in
every bench run. No bench run measures L itself. The start overhead S, from a CU's last input
transfer to its first read, is one cycle each for the ingress register, the
ring write, the complete-CU flag and the sequencer's request, plus one when the
store registers the request, so 4 or 5 cycles, bounded at 6.

When each CU's reconstruction waits for the previous CU's result, with the
decoder taking T cycles to turn a result into the next reconstruction, one CU
of B beats and N cycles of processing takes

.. code-block:: text

   P = B + T + S + N + L

For 8x8 CUs with 16 lanes (B = 2, N = 8) this is at most 37 + T cycles, and
35 + T with the schedule's L = 20 and S = 5. The chain run of the bench uses
T = 0 and measured 34.00 cycles on average and 34 at worst for the 8x8 CUs of
the chain (sign-off record 24).
This period is a property of the dependency and not a throughput target.
Independent CUs follow each other every N cycles, 8 for an 8x8 CU and 32 for a
32x32 CU with 16 lanes, because the sequencer starts the next CU while the
previous one is still in the pipeline. These sustained figures hold when each
CU's descriptor and reconstruction are offered no later than its predictions.
The workload run measured 8.00 and 32.00 cycles per CU, and the shapes run
measured N for every one of the 16 shapes (sign-off record 24).

Hold and Vt
~~~~~~~~~~~

The restricted library has no cell below x1 drive and none of the small delay
cells, so hold repair uses x1 buffers, and their area is held under 7% of the
standard-cell area. Hold closes at FF with 8 ps uncertainty. The early SRAM
clocks give hold margin at the SRAM inputs, and only the crossing paths have
their hold check removed. SLVT flops, latches and clock gates are not in the
library. SLVT logic is kept to at most 28% of instances, mainly on the rank
layers and the blend, and LVT is unrestricted.

.. list-table:: Hold and Vt (layout run 23)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst hold slack at FF (sign-off record 24)
     - +8.3 ps, and +24.2 ps at the SRAM inputs
   * - Hold buffers (``make check-hold``)
     - 6,498, 514.9 um2, 3.31% of 15,544.9 um2 of standard cells
   * - Vt mix of the 102,008 standard cells (``make check-cells``)
     - SLVT 23.6%, LVT 30.4%, RVT 46.0%
   * - Cells off the approved list (``make check-cells``)
     - 0

IR drop
~~~~~~~

The drop is held to 3% of the typical supply per rail, 21 mV on each of VDD
and VSS at 0.7 V. It is this block's share. In the decoder the top's own drop
adds to it. The first estimate put each ``fakeram_256x128`` at 2.5 mW and each
``fakeram_256x64`` at 1.5 mW, 54 mW for the 28 SRAMs, and the lane field at 3.5
to 4 W/mm2 over 0.027 mm2, 95 to 110 mW.

The sign-off power run takes the power that the kit's fakeram Liberty gives the
SRAMs on the workload, 110.2 mW, and adds the value of ``[power.macro_mw]`` in
``signoff/illite_gpm.limits.toml`` to each SRAM instance on top of it. That
value is the estimate above, so the SRAMs take 164.2 mW of the 196.0 mW total at
TT (sign-off record 24). The standard cells take 31.7 mW. The power of the lane
field was not measured as a region.

.. list-table:: Static drop at TT, 0.7 V (layout run 23, sign-off record 24)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 1.65% (11.6 mV)
     - hold buffer at the west edge of the ingress strip, (2.4, 91.5) um
   * - VSS
     - 1.70% (11.9 mV)
     - clock buffer in the template store at the south edge, (85.3, 8.6) um

The drop figures rest on the SRAM power, which no real macro has confirmed,
and are estimates too.

Eight-lane derivative
---------------------

Streams, descriptors, results, registers and the clock crossings of
``illite_gpm_l8`` behave as in the 16-lane block. INFO.LANES reads 8, and the
weight window follows the lane count, so software builds its weight image for
the lane count read from INFO (the interface document gives both maps). Each
lane handles eight modes in eight passes over the CU's template. It takes the
weights of groups 0 to 3 from its first SRAM and those of groups 4 to 7 from its
second, and the sequencer starts the weight address again at the shape's base
word for group 4.

The rank unit holds the eight costs of each even group in a register and sorts
them together with the following odd group's as one group of 16 modes. The
sort and both merges are therefore those of the 16-lane block, and they receive
a group every 2B cycles. No eight-input sort or extra merge level is built.

Cycle schedule with eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from E0 as in the 16-lane schedule, for the last beat of the
pass of group 7.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Unit
     - Register loaded
   * - E0
     - Template store
     - SRAM read address latched, issue command registered
   * - E1
     - Template store, broadcast
     - SRAM read data registered (``rd_*``), weight read request registered
       with the lane's second SRAM selected by bit 2 of the group
   * - E2
     - Broadcast stage A
     - Bank-selected beat, one copy. The selected weight SRAM latches its
       address.
   * - E3
     - Broadcast stage B, lanes
     - One copy per lane channel at the lane inputs. Weight word captured
       from the SRAM that was read.
   * - E4
     - Blend 1
     - Partial products of w x P0 and (8 - w) x P1
   * - E5
     - Blend 2
     - Exact sum X and the rounding add
   * - E6
     - Blend 3
     - Offset by 512 and saturation to 10 bits
   * - E7
     - Lane
     - Absolute differences and 8-input adder tree
   * - E8
     - Lane
     - Accumulated cost of group 7, one per lane
   * - E9
     - Rank
     - Transport to the east strip and sort layer 1 on the costs of groups 6
       and 7. Those of group 6 were held at E(9 - B), E7 for an 8x8 CU.
   * - E10 to E13
     - Rank
     - Sort layers 2 to 9
   * - E14 to E16
     - Rank
     - Merge of two sorted groups into 32 (5 layers)
   * - E17 to E19
     - Rank
     - Final merge keeping the 32 lowest (6 layers)
   * - E20
     - Select
     - Entry ``index`` selected and written to the output queue,
       ``split_valid`` high
   * - E21
     -
     - Reserve

The latency is 20 cycles as with 16 lanes, and the cycle E21 stays in reserve
against the bound of 21. The RTL assertion on the bound held in all eleven runs
of the bench at eight lanes. A probe bound into the block for the chain runs at
both lane counts, outside the bench, saw the last group's cost at E8, the rank
result at E19 and ``split_valid`` registered high at E20 for all
40 results, each of which left from an empty output queue.

Throughput and dependent chain with eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CU takes N = 8B cycles, 16 for an 8x8 CU and 64 for a 32x32 CU. As with 16
lanes, these sustained figures hold when each CU's descriptor and
reconstruction are offered no later than its predictions. The workload run of
the bench at eight lanes gives

.. code-block:: text

   FIGURE lanes 8
   FIGURE cycles_per_cu8 16.00
   FIGURE cycles_per_cu32 64.00

and the shapes run measured N for every shape. A repeating pair of a 64x64 and
an 8x8 CU takes 128 + 16 = 144 cycles, which the mixed run measured.

For a dependent chain of 8x8 CUs (B = 2, N = 16) the period
P = B + T + S + N + L is at most 45 + T cycles, and 43 + T with the schedule's
L = 20 and S = 5. The chain run at each lane count, with the reconstruction
valid at the result edge (T = 0), reports

.. code-block:: text

   8 lanes:  8x8 chain with the reconstruction valid at the result edge (T = 0): 42.00 cycles mean, 42 worst, at most 45
   16 lanes: 8x8 chain with the reconstruction valid at the result edge (T = 0): 34.00 cycles mean, 34 worst, at most 37

Both periods lie one cycle under the schedule's figure and within the bound.
The derivative's dependent period is 8 cycles longer than the 16-lane one,
the added processing time of an 8x8 CU.

Floorplan with eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is laid out by the same scripts as the 16-lane block, with its
own settings (``flow/settings_l8.tcl``) and build folder (``build/l8``). The
outline follows from its netlist by the same rule: standard cells with their
scan growth, plus the SRAMs, fill 62% of a core of aspect ratio near 2.

.. list-table:: Outline with eight lanes (layout runs 29 and 30)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at the floorplan
     - 9,465.1 um2 (64,416 cells)
   * - Scan growth of 14,787 flops
     - 1,078.0 um2
   * - SRAMs
     - 28,089.6 um2
   * - Core
     - 351.648 um by 177.120 um (62,284 um2), aspect ratio 1.99, 62.0%
   * - Die, with 2.16 um margins
     - 355.968 um by 181.440 um (64,587 um2)

The core height comes from the area (176.5 um) rounded up to 2.16 um, and
it still holds the columns of SRAMs with their halo (169.2 um for four stacked
weight SRAMs and 168.0 um for two template SRAMs). The middle row between the
north and south halves is therefore 9.12 um tall in the template store and
7.97 um in the lane field, against 17.76 um and 16.61 um in the 16-lane block.

.. list-table:: Regions with eight lanes, west to east (layout runs 29 and 30)
   :header-rows: 1
   :widths: 18 14 68

   * - Region
     - Width
     - Contents
   * - Ingress strip
     - 15.12 um
     - As in the 16-lane block
   * - Template store
     - 148.92 um
     - Unchanged: 12 ``fakeram_256x128`` in six columns of two and three
       channels of 16.2 um
   * - Lane field
     - 110.08 um
     - 16 ``fakeram_256x64`` in four columns of four and two channels of
       21.6 um. A channel holds four lanes, one in each row of SRAMs, and
       each lane has its lower SRAM west of it and its upper SRAM east.
   * - East strip
     - 77.53 um
     - Rank, select, output queue, descriptor queue, sequencer,
       configuration and the crossings

The lane channel width keeps the logic density of the 16-lane channels. The
two netlists differ by eight lanes, 12,498.3 - 9,465.1 = 3,033.2 um2, so a lane
holds about 379 um2 of cells. A 16-lane channel holds eight lanes in
41.58 um by 185.76 um, a density of 0.393. Four lanes at that density over
177.12 um need 4 x 379 / (0.393 x 177.12) = 21.8 um, taken as 21.6 um. The
scan growth scales both channels alike and drops out. The east strip takes the
remaining width, 77.53 um, which is wider than the 16-lane block's 50.10 um
because the lane field shrank by 40 um while the store kept its width.

Pins keep their edges and layers, ``core_clk`` and ``core_rst_n`` stay at the
middle of the north edge, and the power grid keeps the 16-lane pitches. The M9
feed points follow the same rule (``scripts/feed_points.py``), 20 um apart over
the lane field and 40 um elsewhere, and are listed in
``signoff/feed_points_l8.toml``. The clock tree settings are those of the
16-lane block.

The routing stage's setup repair is the one setting that differs besides the
channel width. On the first eight-lane layout (run 29) it swapped the threshold voltage
of about 8,000 cells while only 12 lane endpoints missed, by up to 16 ps, and
SLVT rose from 21.5% to 29.1% of the logic cells, over the 28% limit. The
derivative therefore repairs those endpoints by sizing and buffering alone, and
layout run 30 ends at 20.7% SLVT.
