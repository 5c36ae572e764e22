Illite-GPM interface
====================

Illite-GPM chooses the geometric-partition split of a coding unit (CU) in the
decoder pipe. For every CU it receives two template predictions and the
reconstructed template, blends the predictions under each of the 64 partition
masks, sums the absolute differences against the reconstruction, ranks the 64
costs and returns the mode picked by the descriptor's index. Weights and control
are written over AHB-Lite. This document describes what is seen at the ports and
registers of the top module ``illite_gpm``. The internal organization is in the
specification.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Name
     - Default
     - Description
   * - ``LANES``
     - 16
     - Number of mode lanes. The legal values are 8 and 16. When the define
       ``GPM_LANES`` is set, LANES takes its value. It sets the throughput,
       the mode-to-SRAM mapping of the weight store and the value of
       INFO.LANES.
   * - ``REVISION``
     - 0
     - Revision of the layout, read in INFO.REVISION (0 to 255). When the
       define ``GPM_REVISION`` is set, REVISION takes its value, and each
       product's design description sets it (32, that is 0x20, for the
       release 1.4 layouts). Bits 7 to 4 number the base layout and bits 3
       to 0 its metal revision.

Two products are built from the same RTL. They have the same ports, registers
and stream protocol and differ in throughput and in the weight window's map.
The 16-lane layout is sold in two speed grades, ``illite_gpm`` with
``core_clk`` at 709 ps and ``illite_gpm_1500`` at 667 ps (1.5 GHz), which are
the same cell with the same ports and function.

.. list-table:: Products
   :header-rows: 1
   :widths: 30 14 20 36

   * - Cell name
     - LANES
     - INFO
     - 8x8 and 32x32 CU
   * - ``illite_gpm``, ``illite_gpm_1500``
     - 16
     - 0x0010_1010
     - 8 and 32 cycles
   * - ``illite_gpm_l8``
     - 8
     - 0x0010_1008
     - 16 and 64 cycles

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 709 ps.
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low. Asserted asynchronously, released at any time
       (the block synchronizes the release).
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``core_clk``. It must run
       whenever ``core_clk`` runs.
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - AHB-Lite HRESETn. Asserted at any time, released just after a
       ``fabric_clk`` rising edge.
   * - ``pred_valid``
     - in
     - 1
     - core
     - Prediction beat valid.
   * - ``pred_ready``
     - out
     - 1
     - core
     - Prediction beat ready.
   * - ``pred_last``
     - in
     - 1
     - core
     - Last prediction beat of a CU.
   * - ``pred_data``
     - in
     - 256
     - core
     - Eight prediction sample pairs (see `Sample packing`_).
   * - ``recon_valid``
     - in
     - 1
     - core
     - Reconstruction beat valid.
   * - ``recon_ready``
     - out
     - 1
     - core
     - Reconstruction beat ready.
   * - ``recon_last``
     - in
     - 1
     - core
     - Last reconstruction beat of a CU.
   * - ``recon_data``
     - in
     - 80
     - core
     - Eight reconstructed samples.
   * - ``desc_valid``
     - in
     - 1
     - core
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - 1
     - core
     - Descriptor ready.
   * - ``desc_data``
     - in
     - 32
     - core
     - CU descriptor (see `Descriptor and result`_).
   * - ``split_valid``
     - out
     - 1
     - core
     - Result valid.
   * - ``split_ready``
     - in
     - 1
     - core
     - Result ready.
   * - ``split_data``
     - out
     - 16
     - core
     - Result (see `Descriptor and result`_).
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are ignored.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs. ``ahb_hresp`` is 0 for OKAY and 1 for ERROR.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - 16
     -
     - Scan chain inputs. They are unread in the RTL, and the layout flow
       stitches one chain to each of them.
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - Scan chain outputs. They are 0 in the RTL and connected by the layout
       flow.

Handshakes
----------

The four core ports use valid and ready. A transfer takes place at a
``core_clk`` rising edge at which valid and ready are both 1. Valid must not
depend on ready. Once a source asserts valid it must keep valid, data and the
``_last`` flag unchanged until the transfer. The block obeys the same rule on
``split_valid`` and ``split_data``. Ready may rise and fall at any time. In
particular a stream's ready can fall for a cycle while the template store reads
the macro that its next beat goes to, because the read takes precedence.

The three input streams carry CUs in decoding order. The prediction and
reconstruction streams are delimited by their own ``_last`` flags, and the
descriptor queue holds one descriptor per CU. Results leave in the same order,
one per descriptor.

``desc_valid``, ``desc_data`` and ``split_ready`` each load only one register at
the pin, and the rest of the block acts on a transfer on these ports one edge
after it:

* ``desc_ready`` does not depend on a transfer at the same edge. It is high in
  the cycle after an edge when the queue holds at most 7 descriptors after that
  edge, where a transfer is counted at that edge whenever ``desc_ready`` was
  high at it. With 7 descriptors queued, an edge at which ``desc_ready`` is high
  and no descriptor is offered therefore makes ``desc_ready`` low for the next
  cycle. The queue still takes 8 descriptors. A descriptor leaves the queue at
  the edge at which its CU starts.
* A descriptor can start its CU at the second ``core_clk`` edge after its
  transfer at the earliest.
* After each transfer of a result, ``split_valid`` is low for at least one
  cycle, so results leave at most every second edge. While results are queued
  and ``split_ready`` is high, one leaves every second edge. The output queue
  frees the place of a transferred result at the edge after the transfer.

Templates
---------

A CU of width W and height H has a template of W+H samples: the row above the
CU from left to right, followed by the column to its left from top to bottom.
Template position p is therefore the sample above column p for p < W and the
sample left of row p-W otherwise. Both template streams send (W+H)/8 beats for
the CU, and beat b carries positions 8b to 8b+7 in its samples 0 to 7. The
upstream pads at picture edges, so every position is always sent.

.. list-table:: Shapes
   :header-rows: 1
   :widths: 12 12 12 12 12 12 14 14

   * - Shape s
     - Width code
     - Height code
     - W x H
     - Beats
     - Weight words
     - Base word
     - Last word
   * - 0
     - 0
     - 0
     - 8 x 8
     - 2
     - 4
     - 0
     - 3
   * - 1
     - 0
     - 1
     - 8 x 16
     - 3
     - 6
     - 4
     - 9
   * - 2
     - 0
     - 2
     - 8 x 32
     - 5
     - 10
     - 10
     - 19
   * - 3
     - 0
     - 3
     - 8 x 64
     - 9
     - 18
     - 20
     - 37
   * - 4
     - 1
     - 0
     - 16 x 8
     - 3
     - 6
     - 38
     - 43
   * - 5
     - 1
     - 1
     - 16 x 16
     - 4
     - 8
     - 44
     - 51
   * - 6
     - 1
     - 2
     - 16 x 32
     - 6
     - 12
     - 52
     - 63
   * - 7
     - 1
     - 3
     - 16 x 64
     - 10
     - 20
     - 64
     - 83
   * - 8
     - 2
     - 0
     - 32 x 8
     - 5
     - 10
     - 84
     - 93
   * - 9
     - 2
     - 1
     - 32 x 16
     - 6
     - 12
     - 94
     - 105
   * - 10
     - 2
     - 2
     - 32 x 32
     - 8
     - 16
     - 106
     - 121
   * - 11
     - 2
     - 3
     - 32 x 64
     - 12
     - 24
     - 122
     - 145
   * - 12
     - 3
     - 0
     - 64 x 8
     - 9
     - 18
     - 146
     - 163
   * - 13
     - 3
     - 1
     - 64 x 16
     - 10
     - 20
     - 164
     - 183
   * - 14
     - 3
     - 2
     - 64 x 32
     - 12
     - 24
     - 184
     - 207
   * - 15
     - 3
     - 3
     - 64 x 64
     - 16
     - 32
     - 208
     - 239

W is 8 shifted left by the width code, H is 8 shifted left by the height code,
and the shape index is s = 4 x width code + height code.

Sample packing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Field
     - Bits (sample i = 0..7)
     - Format
   * - P0 (first prediction)
     - ``pred_data[32i+13:32i]``
     - 14-bit two's complement
   * - P1 (second prediction)
     - ``pred_data[32i+29:32i+16]``
     - 14-bit two's complement
   * - unused
     - ``pred_data[32i+15:32i+14]``, ``pred_data[32i+31:32i+30]``
     - ignored
   * - R (reconstruction)
     - ``recon_data[10i+9:10i]``
     - 10-bit unsigned

Descriptor and result
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 1:0
     - width code
     - log2(W) - 3
   * - 3:2
     - height code
     - log2(H) - 3
   * - 8:4
     - index
     - Position in the ranked list of the mode to return (0 to 31).
   * - 17:9
     - tag
     - Returned unchanged with the result.
   * - 31:18
     - reserved
     - Ignored.

.. list-table:: ``split_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 5:0
     - mode
     - Selected partition mode (0 to 63).
   * - 14:6
     - tag
     - Tag of the CU's descriptor.
   * - 15
     - error
     - The CU's streams disagreed with its descriptor or were cut (see
       `Malformed input`_).

Arithmetic
----------

Every template position i of a CU is blended under every mode m with a 4-bit
weight code w(m, s, i) from the weight store (codes 0 to 15 are all legal). The
computation is exact until one final resize:

.. code-block:: text

   X      = w * P0 + (8 - w) * P1                    exact, 19-bit signed
   sample = clamp(round_half_even(X / 128) + 512, 0, 1023)
   d      = |sample - R|
   cost   = sum of d over the W+H positions          17-bit unsigned

Here (8 - w) is a signed value from -7 to 8. round_half_even rounds the exact
quotient X / 128 to the nearest integer and an exact half to the even integer.

.. list-table:: Rounding examples
   :header-rows: 1

   * - X
     - X / 128
     - Rounded
     - Sample
   * - 64
     - 0.5
     - 0
     - 512
   * - 192
     - 1.5
     - 2
     - 514
   * - -64
     - -0.5
     - 0
     - 512
   * - -192
     - -1.5
     - -2
     - 510
   * - 65528 (w = 8, P0 = 8191)
     - 511.94
     - 512
     - 1023 (saturated)
   * - -65536 (w = 8, P0 = -8192)
     - -512
     - -512
     - 0

Ranking and selection
---------------------

Each mode's rank key is the 23-bit value {cost, mode}. The 64 keys are sorted in
ascending order, so equal costs go to the lower mode, and the 32 smallest are
kept as entries 0 to 31. The result's mode is the mode of entry ``index``.

Throughput and latency
----------------------

A CU takes N = (64 / LANES) x (W+H) / 8 cycles of processing, one read of every
template beat for each group of LANES modes. CUs are processed back to back, so
when the inputs keep up and ``split_ready`` stays high a result leaves every N
cycles. With 16 lanes an 8x8 CU takes 8 cycles and a 32x32 CU 32, and with 8
lanes 16 and 64. The inputs keep up when each CU's descriptor and
reconstruction template are offered no later than its predictions. The bench
runs of sign-off record 24 measured 8.00 cycles per 8x8 CU and 32.00 per 32x32
CU with 16 lanes, N cycles for every shape, and 72 cycles for each pair of a
64x64 and an 8x8 CU. The same runs of the bench at eight lanes measured 16.00,
64.00, N for every shape and 144 cycles a pair.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Symbol
     - Quantity
     - Value
   * - L
     - From the ``core_clk`` edge at which the template store latches the
       CU's last read address to the edge at which ``split_valid`` is
       registered high, with the output queue empty and ``split_ready`` high.
     - at most 21 cycles
   * - S
     - From the edge at which the CU's last input is transferred (the later
       of its last prediction beat, its last reconstruction beat and its
       descriptor), with no CU in flight, to the edge at which its first
       template read address is latched.
     - at most 6 cycles
   * - B
     - Beats per template, (W+H)/8.
     -
   * - T
     - Turnaround of the decoder in the dependent chain below.
     -

With the unit idle, ``split_valid`` for a CU is therefore registered high at
most S + N - 1 + L = N + 26 cycles after its last input transfer (34 cycles for
an 8x8 CU with 16 lanes and 42 with 8 lanes).

In a dependent chain each CU's reconstruction is offered only after the previous
CU's result has been transferred, while its predictions and descriptor are
already waiting. With the result of CU n transferred at edge A and the first
reconstruction beat of CU n+1 valid T cycles after that edge, the result of
CU n+1 is transferred at most B + T + S + N + L cycles after A. For 8x8 CUs this
period is at most 37 + T cycles with 16 lanes and 45 + T with 8 lanes. It is a
property of the dependency, not a throughput target. With T = 0 the chain run
of sign-off record 24 measured 34 cycles for every 8x8 CU with 16 lanes, and
the chain run of the bench at eight lanes measured 42.

Buffering
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Buffer
     - Capacity
   * - Prediction and reconstruction rings
     - 1024 beats each, in two banks of 512 beats. A stream's even-numbered
       CUs (counted from reset) go to bank 0, its odd CUs to bank 1.
   * - Ingress
     - At most 4 further beats per stream, beyond the ring.
   * - Descriptor queue
     - 8 descriptors.
   * - Output queue
     - 4 results, counting every CU in flight.

A stream's ready stays low while the bank that its next beat goes to is full.
A discarded beat goes to no bank and waits only while earlier beats of its
stream wait.
With no CU starting, a stream of 8x8 CUs is therefore accepted for at least 1024
and at most 1028 beats before its ready stays low (1026 in the full run of
sign-off record 24). A CU starts only when the output queue has room for it
together with every CU already in flight, so a low ``split_ready`` stops new CUs
and never drops a result.

Malformed input
---------------

A stream's CU ends at its ``_last`` beat. A CU that has not shown ``_last`` by
its 16th beat is cut there. The 16th beat is stored as its last beat, and the
following beats are accepted and discarded up to and including the next
``_last`` beat. A CU that ends exactly on its 16th beat is not cut.

The result's error bit is 1 when the descriptor's beat count, the stored
prediction beat count and the stored reconstruction beat count are not all
equal, or when either stored template was cut. A cut always counts as an error,
even when the three counts agree (a 64x64 descriptor with 17 prediction beats
and 16 reconstruction beats gives error 1). An errored CU is still processed
with the descriptor's size, its result is returned in order with the mode
computed, and STATUS.MISMATCH is set. Each ring then continues after its own
stored last beat, so the following CUs are aligned again.

The mode of an errored result is defined when the descriptor's beat count is no
larger than both stored counts, because only the CU's own stored beats are read.
When the descriptor is larger, the missing beats are read from whatever the ring
holds at those addresses, and the mode is not specified.

Register interface
------------------

The AHB-Lite slave decodes ``ahb_haddr[15:0]`` and ignores the upper bits. A
transfer is an access with ``ahb_hsel`` 1, ``ahb_htrans`` NONSEQ or SEQ and
``ahb_hready`` 1 at a ``fabric_clk`` edge. IDLE and BUSY transfers get a
zero-wait OKAY and have no effect. Only 32-bit aligned accesses
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are legal at any address. Every
other size or alignment gets the two-cycle ERROR response and changes nothing.
The ERROR response has one cycle with ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1,
followed by one with both at 1. Register accesses take no wait states, and read
data is given in the data phase.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 12 12 58

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - CTRL
     - RW
     - Control.
   * - 0x0004
     - STATUS
     - R, W1C
     - Status.
   * - 0x0008
     - INFO
     - R
     - Configuration.
   * - 0x000C to 0x7FFF
     - reserved
     -
     - Reads return 0, writes are ignored, OKAY.
   * - 0x8000 to 0xFFFF
     - WEIGHTS
     - R, W
     - Weight window (see `Weight window`_).

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 12 62

   * - Field
     - Bits
     - Reset
     - Description
   * - CTRL.ENABLE
     - 0
     - 0
     - CUs may start while 1. Clearing it lets the CUs in flight finish.
   * - STATUS.MISMATCH
     - 0
     - 0
     - Sticky. Set when a result with error 1 enters the output queue, no
       later than 6 ``fabric_clk`` cycles after that result is transferred.
       A result that enters the output queue within 3 ``core_clk`` cycles
       after ``fabric_rst_n`` rises may leave it 0.
       Cleared by writing 1. A set and a clearing write in the same cycle
       leave it set.
   * - STATUS.BUSY
     - 1
     -
     - A CU is in flight (started, result not yet in the output queue).
       Synchronized to ``fabric_clk``. It follows the core's state within 4
       ``fabric_clk`` cycles, as CORE_RESET does.
   * - STATUS.CORE_RESET
     - 2
     -
     - The core domain is in reset. It follows ``core_rst_n`` (including the
       release delay of the core) within 4 ``fabric_clk`` cycles.
   * - INFO.LANES
     - 7:0
     - LANES
     - Number of lanes (8 or 16).
   * - INFO.SRAMS
     - 15:8
     - 16
     - Number of weight SRAMs.
   * - INFO.REVISION
     - 23:16
     - 0
     - Revision of the layout. Bits 23:20 number the base layout (0 for release
       1.2, 1 for release 1.3, 2 for release 1.4), and bits 19:16 its metal
       revision (0 in a base layout). A metal-only revision changes only bits
       19:16 and states its value.

All other bits read 0. Writes to read-only registers and bits are ignored and
get OKAY. INFO reads 0x0020_1010 on ``illite_gpm`` (both speed grades) and
0x0020_1008 on ``illite_gpm_l8`` in the base layouts of release 1.4 (0x0010_1010
and 0x0010_1008 in release 1.3, 0x0000_1010 and 0x0000_1008 in release 1.2), and
metal revision n of a base layout adds n x 0x0001_0000. Software must read INFO
before it writes weights, because the weight window's map depends on the lane
count (see `Weight store layout`_).
REVISION is a constant of the layout, so software may use it to tell metal
revisions of the block apart.

Weight window
~~~~~~~~~~~~~

The window maps the 16 weight SRAMs of 256 words of 64 bits. Within the window,
``ahb_haddr[14:11]`` selects SRAM k, ``ahb_haddr[10:3]`` the word and
``ahb_haddr[2]`` the half (0 for bits 31:0, 1 for bits 63:32). A word is written
as two halves through one holding register. A lower-half write is only
recorded in the fabric domain, and the upper-half write of the same word commits
both halves to the SRAM in one write. Commits and reads are performed by the
core, and ``ahb_hreadyout`` stays low until the core has answered. The core
serves an access only while its copy of CTRL.ENABLE is 0 and no CU is in
flight, and holds off CU starts meanwhile. With ENABLE 0 and a CU still in
flight, the access waits until the CU has left the pipeline.

.. list-table:: Weight window accesses
   :header-rows: 1
   :widths: 34 26 40

   * - Access and state
     - Response
     - Effect
   * - Lower-half write
     - OKAY, no wait
     - Data and (k, word) are held, replacing any held lower half.
   * - Upper-half write, a lower half of the same (k, word) held, ENABLE 0
     - OKAY after the core answers
     - {upper, held lower} is written to the word. The holding register is
       emptied.
   * - Upper-half write, a lower half of the same (k, word) held, ENABLE 1
     - ERROR after the core answers
     - Nothing is written. The holding register is emptied.
   * - Upper-half write, no lower half held or one of another word
     - ERROR, no wait
     - Nothing changes. A held lower half stays held.
   * - Read of either half, ENABLE 0
     - OKAY after the core answers
     - ``ahb_hrdata`` returns the half. The holding register is unchanged.
   * - Read of either half, ENABLE 1
     - ERROR after the core answers, ``ahb_hrdata`` 0 in both cycles of the
       response
     - Nothing changes.
   * - Any weight access while STATUS.CORE_RESET is 1
     - ERROR, no wait
     - Nothing changes, the holding register included.
   * - Access waiting for the core when a core reset is seen
     - ERROR
     - A commit has emptied the holding register, and its word may hold its
       old or its new value and must be written again. A read leaves the
       holding register unchanged.

Only the most recently accepted lower half is held. For example, lower half of
word A, lower half of word B, upper half of word A gives OKAY, OKAY, ERROR, and
word A is unchanged, while a following upper half of word B commits B.

With no CU in flight, a commit or read completes within 24 ``fabric_clk``
cycles of its address phase. ENABLE as written by a completed transfer is
always seen by the core before any later weight access. A weight access that
follows a completed write of ENABLE = 0 is therefore never rejected unless a
core reset intervenes, and a CU that starts after a later write of ENABLE = 1
uses every weight committed before it.

Weight store layout
-------------------

Lane l processes the modes m = g x LANES + l in groups g = 0 to 64/LANES - 1.
Each of the 16 SRAMs holds four modes, its slots q = 0 to 3, for every one of
the 16 shapes. With 16 lanes SRAM k belongs to lane k, and slot q holds group q.
With 8 lanes lane l owns SRAMs l and l + 8. It takes groups 0 to 3 from the
first and groups 4 to 7 from the second.

.. list-table:: SRAM and slot of mode m
   :header-rows: 1
   :widths: 20 40 40

   * - LANES
     - SRAM k
     - Slot q
   * - 16
     - m mod 16
     - m div 16
   * - 8
     - (m mod 8) + 8 x (m div 32)
     - (m div 8) mod 4

.. list-table:: Lane and modes of each SRAM, in slot order 0 to 3
   :header-rows: 1
   :widths: 10 26 32 32

   * - SRAM k
     - Window addresses
     - 16 lanes
     - 8 lanes
   * - 0
     - 0x8000 to 0x87FF
     - 0, modes 0, 16, 32, 48
     - 0, modes 0, 8, 16, 24
   * - 1
     - 0x8800 to 0x8FFF
     - 1, modes 1, 17, 33, 49
     - 1, modes 1, 9, 17, 25
   * - 2
     - 0x9000 to 0x97FF
     - 2, modes 2, 18, 34, 50
     - 2, modes 2, 10, 18, 26
   * - 3
     - 0x9800 to 0x9FFF
     - 3, modes 3, 19, 35, 51
     - 3, modes 3, 11, 19, 27
   * - 4
     - 0xA000 to 0xA7FF
     - 4, modes 4, 20, 36, 52
     - 4, modes 4, 12, 20, 28
   * - 5
     - 0xA800 to 0xAFFF
     - 5, modes 5, 21, 37, 53
     - 5, modes 5, 13, 21, 29
   * - 6
     - 0xB000 to 0xB7FF
     - 6, modes 6, 22, 38, 54
     - 6, modes 6, 14, 22, 30
   * - 7
     - 0xB800 to 0xBFFF
     - 7, modes 7, 23, 39, 55
     - 7, modes 7, 15, 23, 31
   * - 8
     - 0xC000 to 0xC7FF
     - 8, modes 8, 24, 40, 56
     - 0, modes 32, 40, 48, 56
   * - 9
     - 0xC800 to 0xCFFF
     - 9, modes 9, 25, 41, 57
     - 1, modes 33, 41, 49, 57
   * - 10
     - 0xD000 to 0xD7FF
     - 10, modes 10, 26, 42, 58
     - 2, modes 34, 42, 50, 58
   * - 11
     - 0xD800 to 0xDFFF
     - 11, modes 11, 27, 43, 59
     - 3, modes 35, 43, 51, 59
   * - 12
     - 0xE000 to 0xE7FF
     - 12, modes 12, 28, 44, 60
     - 4, modes 36, 44, 52, 60
   * - 13
     - 0xE800 to 0xEFFF
     - 13, modes 13, 29, 45, 61
     - 5, modes 37, 45, 53, 61
   * - 14
     - 0xF000 to 0xF7FF
     - 14, modes 14, 30, 46, 62
     - 6, modes 38, 46, 54, 62
   * - 15
     - 0xF800 to 0xFFFF
     - 15, modes 15, 31, 47, 63
     - 7, modes 39, 47, 55, 63

Within an SRAM, shape s occupies the words from its base word to its last word
in the shape table. Slot q's weights follow slot q-1's without a gap, so the
weight for slot q and template position i (0 to W+H-1) is nibble
n = q x (W+H) + i of the shape's block. It is in word base(s) + n div 16, bits
4 x (n mod 16) + 3 to 4 x (n mod 16). Its window address is therefore
0x8000 + 0x800 k + 8 x word + 4 x ((n mod 16) div 8), at bits
4 x (n mod 8) + 3 to 4 x (n mod 8) of the 32-bit half. A slot starts in the
middle of a word when W+H is not a multiple of 16, as in the block of shape 1
below. Words 240 to 255 are never read by processing but can be written and
read.

.. list-table:: Block of shape 1 (8 x 16, words 4 to 9) in every SRAM
   :header-rows: 1
   :widths: 10 18 36 36

   * - Word
     - Offset of bits 31:0
     - Bits 31:0
     - Bits 63:32
   * - 4
     - 0x020
     - slot 0, positions 0 to 7
     - slot 0, positions 8 to 15
   * - 5
     - 0x028
     - slot 0, positions 16 to 23
     - slot 1, positions 0 to 7
   * - 6
     - 0x030
     - slot 1, positions 8 to 15
     - slot 1, positions 16 to 23
   * - 7
     - 0x038
     - slot 2, positions 0 to 7
     - slot 2, positions 8 to 15
   * - 8
     - 0x040
     - slot 2, positions 16 to 23
     - slot 3, positions 0 to 7
   * - 9
     - 0x048
     - slot 3, positions 8 to 15
     - slot 3, positions 16 to 23

The offset is counted from the SRAM's first window address, and bits 63:32 of
a word lie 4 bytes above bits 31:0. In each half the lowest position is in
bits 3:0.

.. list-table:: Examples
   :header-rows: 1
   :widths: 30 10 16 10 18 16

   * - Mode, shape, position
     - LANES
     - SRAM, slot
     - Word
     - Address
     - Bits
   * - 13, 8 x 8, 5
     - 16
     - 13, 0
     - 0
     - 0xE800
     - 23:20
   * - 13, 8 x 8, 5
     - 8
     - 5, 1
     - 1
     - 0xA808
     - 23:20
   * - 40, 64 x 64, 127
     - 16
     - 8, 2
     - 231
     - 0xC73C
     - 31:28
   * - 40, 64 x 64, 127
     - 8
     - 8, 1
     - 223
     - 0xC6FC
     - 31:28

Software finds the lane count in INFO.LANES and builds the weight image for
it. An image laid out for one lane count loads without error into the other
product, but there it gives the weights to other modes, and the results differ
with no error reported. The bench builds its image for the lane count read from
INFO, and the cases run of the bench at eight lanes rebuilds the 16-lane images
of the case files in this way and returns the results given in the files.

The weight store is not initialized. Every word that a CU uses must be written
before that CU starts.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A stream write and a template read on the same SRAM macro
     - The read goes first and the stream's ready may fall for a cycle. No
       beat is lost or reordered.
   * - A weight access and a CU start
     - They cannot meet. A CU starts only while the core's copy of ENABLE is
       1, and an access is served only while it is 0 and no CU is in flight.
   * - The two halves of a weight word
     - See `Weight window`_. Reads and register accesses between them leave
       the held lower half.
   * - A MISMATCH event and a write of 1 to MISMATCH
     - MISMATCH stays set.
   * - A descriptor whose size differs from the streams
     - See `Malformed input`_.

Resets
------

Each reset pin must be held low for at least 7 ``fabric_clk`` cycles and at
least 25 ``core_clk`` cycles, with both clocks running. The two resets may
overlap in any order. When they do, each still meets its own minimum.

.. list-table:: Behaviour at the ports
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``core_rst_n`` low
     - ``fabric_rst_n`` low
   * - ``pred_ready``, ``recon_ready``, ``desc_ready``
     - 0 from the fall of the pin, asynchronously. They rise at the third or
       fourth ``core_clk`` edge after the pin rises.
     - Unaffected.
   * - ``split_valid``
     - 0 from the fall of the pin, asynchronously. Results not yet transferred
       are discarded.
     - Unaffected. CUs in flight finish and their results are returned.
   * - ``ahb_hreadyout``
     - Unaffected. Register accesses are served as usual.
     - 1 while the pin is low, asynchronously.
   * - ``ahb_hresp``, weight window
     - ERROR for weight accesses, including one waiting for the core, with the
       two-cycle response.
     - 0 from the first ``fabric_clk`` edge with the pin low. A transfer in
       progress is abandoned.
   * - Other outputs
     - ``split_data`` is not specified while ``split_valid`` is 0.
     - ``ahb_hrdata`` is not specified outside an OKAY read data phase.

A core reset clears the rings, the descriptor queue, the pipeline and the output
queue. The weight store keeps its contents. No stream transfer takes place at an
edge at which ``core_rst_n`` is low. The prediction source, the reconstruction
source, the descriptor source and the result consumer must restart with a core
reset, so that the first prediction beat, reconstruction beat and descriptor
accepted after it belong to the same CU, and the first result after it belongs
to that CU. STATUS.CORE_RESET reads 1 while the core is in reset, and a weight access
whose address phase comes more than 4 ``fabric_clk`` cycles after
``core_rst_n`` rises is served normally.

A fabric reset clears CTRL and STATUS.MISMATCH and empties the weight holding
register. No CU starts later than 3 ``fabric_clk`` cycles after the pin falls,
until ENABLE is written 1 again. A commit that had reached the core before the
reset may complete, so the word may hold its old or its new value. The first
transfer after
``fabric_rst_n`` rises is accepted in its address phase and waits while the rest
of the slave leaves reset. When ``fabric_rst_n`` is released on a rising edge of
``fabric_clk`` and the address phase is taken at the next rising edge,
``ahb_hreadyout`` is low for exactly 2 cycles of the data phase, after which a
register access or a lower-half weight write ends OKAY. An address phase taken
one edge later gets exactly 1 such cycle, and from the third edge after the
release there are none. A transfer that gets ERROR has these cycles before its
two-cycle ERROR response.

Neither reset sets STATUS.MISMATCH, and neither reset makes one side see a
request or an answer that the other side did not send. The registers that carry
a weight access across the clock domains are not reset and keep their value
until the other side has taken it.

After either reset ends, ``pred_ready``, ``recon_ready``, ``desc_ready``,
``split_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known (0 or 1) in a
four-state simulation, whatever the state before the reset.
