Nashik-GNN specification
========================

Nashik-GNN is the graph-network track-segment classifier of one phi sector
of the track-trigger processor. After a first-level accept it takes the
sector's hits on a 64-bit stream, bins them by superlayer and phi, builds
the candidate segments (edges) between adjacent superlayers, runs a
four-iteration interaction network over that graph, and sends every edge
whose score passes a threshold to the sector router as a 32-bit segment
word. The trigger ASIC carries twelve of these engines, one per sector, and
each must keep up with a 75 kHz accept rate.

The block is one flat level, ``nashik_gnn``, in ASAP7 at 1.125 GHz at the
slow corner (SS, 0.63 V, 100 C). It holds about 50,000 standard cells and
21 SRAM macros. The ports, registers, word formats and every case where two
requests meet are in the Nashik-GNN interface specification. This
document gives the function, the arithmetic, the pipelines, the clocking
and resets, and the physical plan. Numbers that verification needs are
given once, here or there.

Parameters
----------

=================== ======= ==================================================
name                value   meaning
=================== ======= ==================================================
``MACS``            32      INT8 multipliers in the array (32, 36 or 40)
``MAX_HITS``        512     kept hits per event
``MAX_EDGES``       1024    edges per event
``SUPERLAYERS``     10      superlayers
``PHI_BINS``        16      phi bins per superlayer
``ITERATIONS``      4       node and edge passes per event
``CAND_WINDOW``     64      candidate buffer of the edge builder, in hits
``OUT_FIFO``        16      segment words held in the output FIFO
=================== ======= ==================================================

Data flow
---------

An event passes through six steps. Ingest and the prefix sum of event N+1
run while event N is in its fourth edge pass, because the accumulator
banks are free then.

1. Ingest (``gnn_ingest``) takes a frame, writes every kept hit in arrival
   order into the accumulator banks and counts it in the bin table.
2. Prefix sum (in ``gnn_ingest``) turns the 160 counts into bin start
   ranks, four bins a cycle.
3. Sort (``gnn_sorter``) moves each hit from the accumulator banks into the
   node banks at its rank, two hits a cycle.
4. Edge build (``gnn_edge_builder``) pairs hits of adjacent superlayers
   that pass the windows and writes the edge list.
5. Interaction network (``gnn_sequencer``, ``gnn_gather``,
   ``gnn_mac_array``, ``gnn_requant``, eight ``gnn_scatter_lane``): four
   iterations, each a node pass followed by an edge pass.
6. Output (``gnn_output``) sends the segment words of the fourth edge pass
   and a trailer.

Ingest and binning
~~~~~~~~~~~~~~~~~~

A frame starts with a header word and ends with the word that has
``hit_last`` set. The word-type field (``hit_data[63:62]``) tells a header
from a hit. Outside a frame every word but a header is discarded, so after
a core reset ingest waits for the next header. Inside a frame a header or a
reserved word is ignored, but ``hit_last`` on it still ends the frame.

Each hit word carries a layer (6 bits), phi (9 bits, unsigned) and z
(9 bits, two's complement). Hits are binned by superlayer and phi. A
superlayer groups adjacent detector layers, as in the drift-chamber trigger
described in "Trigger implementation in the KLOE experiment" (section "The
CAFFE Chamber trigger Box"), where ten superlayers are formed from the
chamber's layers. The superlayer table gives each superlayer s its first and
last layer. A layer maps to the lowest s with ``first[s] <= layer <=
last[s]``. A layer that no entry covers is unmapped.

The phi bin is ``phi[8:5]``, so each bin is 32 phi units wide. The bin index
is ``16*s + phi[8:5]``, 0 to 159.

Every hit word of a frame gets a hit ID, its position among the frame's hit
words counted from 0 (kept and dropped hits alike, modulo 1024). Headers and
reserved words inside a frame are not counted. The superlayer table is used
as each hit is taken. Then:

- a hit on an unmapped layer is dropped and counts as a layer drop;
- a mapped hit when 512 hits are already kept is dropped and counts as an
  overflow drop;
- any other hit is kept. Kept hit k is written to accumulator bank k mod 8
  at address k/8 as a raw-hit word, and ``count[bin]`` is incremented.

The ingest event record holds the trigger number, the kept-hit count
(0 to 512), the layer drops and the overflow drops (each saturating at
1023). The flags of an event are: hit overflow (overflow drops above 0),
layer drop (layer drops above 0) and edge overflow (from the edge builder).

Prefix sum
~~~~~~~~~~

When the frame ends, the counts are replaced in 40 cycles by exclusive
prefix sums: ``start[k] = count[0] + ... + count[k-1]``. The frame is then
ready for the sort. The table holds one 10-bit value per bin, in flops.

Sort
~~~~

The sort starts when the array is free (the previous event's fourth edge
pass has ended) and a frame is ready. At its start the ingest record
becomes the array record. Kept hits are read two a cycle in arrival order
(k and k+1 lie in different accumulator banks). Each hit gets ``rank =
start[bin]``, and ``start[bin]`` is incremented. When both hits of a cycle
have the same bin the second gets the first's rank plus one. Node n is
written to node bank n mod 8 at address n/8, with its state set to zero.
Two hits whose ranks share a node bank are written in two cycles, so the
sort takes between 256 and 512 cycles for 512 hits.

After the sort the table holds the end rank of every bin: ``end[k]``. Bin k
holds ranks ``end[k-1]`` to ``end[k] - 1`` (``end[-1] = 0``). Nodes are
ordered by bin, and within a bin by arrival.

Edge build
~~~~~~~~~~

Sources are the hits of superlayer s, destinations those of s+1, for s = 0
to 8. The candidates of source bin (s, b) are the hits of bins (s+1, b-1) to
(s+1, b+1), clipped to 0 and 15, which is one contiguous rank range. For
each pair the differences are

- ``dphi = phi[dst] - phi[src]``, and
- ``dz = z[dst] - z[src]``,

and the pair passes when ``|dphi| <= WDPHI[s]`` and ``|dz| <= WDZ[s]``.
``WDPHI`` is at most 32, one bin, so three bins cover the window, and a
wider value is refused on the bus. ``WDZ`` is at most 127. A passing pair
becomes an edge with ``dphi`` and ``dz`` stored as INT8.

The candidate buffer holds 64 hits, read eight a cycle from the eight node
banks. Four source hits are compared with 16 candidates a cycle (64 window
comparisons). Longer candidate ranges are taken in windows of 64. The edge
order is fixed by this loop, and the reference model follows it exactly::

    E = 0
    for s in 0..8:
      for b in 0..15:
        S0, S1 = range of bin (s, b)
        C0, C1 = range of bins (s+1, max(b-1,0)) .. (s+1, min(b+1,15))
        for w0 in C0, C0+64, ... below C1:          # candidate window
          W1 = min(w0 + 64, C1)
          for g0 in S0, S0+4, ... below S1:         # source group
            for c0 in w0, w0+16, ... below W1:      # candidate chunk
              for i in 0..3 with g0+i < S1:
                for j in 0..15 with c0+j < W1:
                  if pair (g0+i, c0+j) passes:
                    if E < 1024: edge[E] = (g0+i, c0+j, dphi, dz)
                    E = E + 1

Edge e is written to edge bank e mod 4 at address e/4. The stored edge count
is ``min(E, 1024)``, and the edge-overflow flag is set when E exceeds 1024.
The builder stops at the 1,025th pass. At most four edges are written a
cycle, so a comparison cycle that passes more than four pairs stalls the
comparators until they are written.

The worst bin pair, 256 hits against 256, takes 4 windows of 64 candidates,
64 source groups and 4 chunks each: about 1,060 cycles.

Interaction network
~~~~~~~~~~~~~~~~~~~

Each of the four iterations (it = 0 to 3) is a node pass followed by an edge
pass. A pass uses three weight rows (see Weight rows). For each item the MAC
array computes four outputs from 16 INT8 inputs ``x[0..15]``:

.. code-block:: text

    acc[o] = bias[o] + sum over i of w[o][i] * x[i]      (22-bit signed)
    y[o]   = acc[o] >>> shift[o]                          (arithmetic)
    q[o]   = saturate y[o] to -128..127
    out[o] = max(q[o], 0)                                 (ReLU)

ReLU is applied to every output except the score. The accumulator cannot
overflow, because the largest magnitude of a sum is 294,912, below 2^21.
The node coordinates are
used as INT8 features:

- ``cphi = phi[8:2]`` (0 to 127),
- ``cz = z[8:1]`` (signed, -128 to 127),
- ``csl`` = superlayer (0 to 9).

Node pass. For each node n in rank order the gather reads the node word and
the accumulator word. The inputs are

=========== ==========================================================
inputs      value
=========== ==========================================================
x[0..3]     node state, bytes 0 to 3
x[4..7]     aggregate k = saturate(sum[k] >>> 2) to -128..127
x[8..10]    cphi, cz, csl of the node
x[11..15]   0
=========== ==========================================================

In iteration 0 the accumulator word is read as zero, because the banks
still hold raw hits. The four outputs become the new state, written back
with the write mask over the state half, and the accumulator word is
written to zero in the same pass.

Edge pass. For each edge e in order the gather reads the edge word and both
node words. The inputs are

=========== ==========================================================
inputs      value
=========== ==========================================================
x[0..3]     state of the source node
x[4..7]     state of the destination node
x[8], x[9]  dphi, dz of the edge
x[10..12]   cphi, cz, csl of the source
x[13..15]   cphi, cz, csl of the destination
=========== ==========================================================

In iterations 0 to 2 the four outputs form a message, which the scatter
lanes add into the accumulator words of both end nodes: ``sum[k] =
saturate(sum[k] + m[k])`` to the 16-bit signed range. Messages are never
negative, so the order of the additions does not change any sum. Note that a
sum of 512 or more already gives an aggregate of 127, so the 16-bit
saturation and the negative side of the aggregate saturation cannot be seen
at the ports. In
iteration 3 output 0 without ReLU is the score, and nothing is scattered.

Output. In the fourth edge pass every edge whose score is above
``THRESHOLD`` (signed compare, ``score > THRESHOLD``) becomes a segment word
with the hit IDs of its source and destination and the score, in edge
order. After the last edge a trailer carries the segment count and the
flags. An event with no segment still sends its trailer.

Weight rows
~~~~~~~~~~~

The weight memory holds 64 rows of 256 bits, of which 24 are used. Byte j of
a row is bits ``[8j+7:8j]``. The rows of iteration it and pass p (0 node,
1 edge) start at ``6*it + 3*p``:

======== ============================================================
row      content
======== ============================================================
+0       bytes 0 to 15: w[0][0..15]; bytes 16 to 31: w[1][0..15]
+1       bytes 0 to 15: w[2][0..15]; bytes 16 to 31: w[3][0..15]
+2       bits [16o+15:16o]: bias[o] (INT16); bits [64+4o+3:64+4o]:
         shift[o] (0 to 15), for o = 0 to 3; other bits unused
======== ============================================================

All weights are INT8. At the start of each pass the three rows are loaded
from the memory into a flop cache in the array, which takes five cycles.

Memories
--------

======================= ====================== ===== ========================
memory                  macro                  count word
======================= ====================== ===== ========================
node banks              fakeregfile_64x64      8     node word
accumulator banks       fakeregfile_64x64      8     accumulator or raw hit
edge banks              fakeram7_256x34        4     edge word
weight memory           fakeram7_64x256        1     weight row
======================= ====================== ===== ========================

Node word (64 bits): ``[31:0]`` state (byte k is state k), ``[40:32]`` phi,
``[49:41]`` z, ``[53:50]`` superlayer, ``[63:54]`` hit ID.

Accumulator word (64 bits): ``[16k+15:16k]`` sum k, signed.

Raw-hit word (64 bits, in the accumulator banks between ingest and sort):
``[9:0]`` hit ID, ``[13:10]`` superlayer, ``[22:14]`` phi, ``[31:23]`` z,
``[39:32]`` bin, ``[63:40]`` zero.

Edge word (34 bits): ``[8:0]`` source rank, ``[17:9]`` destination rank,
``[25:18]`` dphi, ``[33:26]`` dz.

Every macro sits behind a wrapper (``gnn_rf_64x64``, ``gnn_sram_256x34``,
``gnn_sram_64x256``). A read is issued at a rising edge and its data is
valid in the next cycle. A read of the address written at the same edge
returns the old word. The accumulator banks' write masks are tied high.

Array pipelines
---------------

MAC array. ``MACS`` multipliers form four rows (one per output) by
``MACS/4`` columns. An item's 16 inputs are a stream of 16 operands, so the
array takes one item every ``64/MACS`` cycles: two at 32. At 36 and 40 the
items run back to back across cycle boundaries, each column selects its
weight by the operand's index, and each row has a second reduction for the
item that starts inside a cycle. Multiply, reduce and accumulate take three
pipeline stages, and ``gnn_requant`` adds the bias, shifts, saturates and
applies ReLU in two more.

Gather. From the read issue of a node bank to the MAC operand register the
latency is exactly five cycles for every node bank. Nearer banks get delay
stages so that the schedule is the same for all, and after issue there is
no handshake. The issue stage reads two node banks in a cycle when the two
ends of an edge lie in different banks, and one otherwise. It holds back on
the scatter-queue and output-FIFO credits, so nothing in flight is ever
refused. Each lane's credits cover the round trip of about 18 cycles
from issue to the lane at one message a cycle, which an event whose edges
all join one node bank needs.

Scatter lanes. One lane serves each accumulator bank and sits at its pins.
A lane has a queue of 32 messages that takes two messages a cycle, a read of the
accumulator word, a one-cycle 16-bit saturating add over the four sums and
the write. A bypass forwards every sum still in flight, so back-to-back
updates to one node never stall.

Sequencer. The order of an event is: wait for a ready frame and a free
array; sort; edge build; then for it = 0 to 3 a weight load, the node pass,
its drain, a weight load, the edge pass and its drain. The fourth edge pass
starts only when the output record is free, that is, when the previous
event's trailer has been accepted. At its start the array record is copied
into the output record, and the accumulator banks are released to ingest.

Output. The output FIFO holds 16 words. The output record (trigger number,
kept-hit count, flags and segment count) is held from the start of the
fourth edge pass until its trailer is accepted, and ``seg_trigger`` is driven
from it. The array record may then be replaced by the next event's sort
while segments still wait, without changing ``seg_trigger``.

Throughput
----------

Cycle counts for ``MACS`` = 32, 512 hits and 1,024 edges:

====================================== ========== ===========
step                                   typical    worst
====================================== ========== ===========
ingest and prefix sum                  hidden     hidden
sort, two hits a cycle                 300        512
edge build                             700        1,340
four node passes                       4,096      4,096
four edge passes                       8,192      8,192
eight drains, eight weight loads       168        168
scatter stalls, allowance              250        250
total                                  13,706     14,558
limit                                  15,000     15,000
====================================== ========== ===========

The limit of 15,000 cycles binds the interval between the trailers of
back-to-back events, as the workload measures it. The worst edge build
includes the write stalls of the edge builder: sixteen comparison cycles
that pass 64 pairs each add 240 cycles. Ingest of 513 words and the
40-cycle prefix sum fit under the 2,048 cycles of the previous event's
fourth edge pass. The passes scale by 32/MACS.

Clocks and resets
-----------------

``clk_core`` (1.125 GHz, 0.8888 ns) clocks everything except the AHB-Lite
slave and the fabric half of the handshake, which run on ``clk_fabric``
(500 MHz). The two clocks are asynchronous. In shift mode the tester drives
both clock pins at 100 MHz.

Each reset pin has a reset synchroniser in its own domain, two flops that
assert asynchronously and release after two rising edges. The registers
take their synchronous resets from the synchroniser's output registered
once more in the same clock. That copy falls at the first rising edge after
the pin falls and rises at the third edge after the pin rises, so every
register of the domain takes its reset at the second edge after the pin
falls and leaves it at the third after the pin rises. The reset net then
starts at a register and is timed like any other path, and no difference
in its delay to two registers can put them in reset at different edges. In
the cycle between the pin's fall and that second edge the registers work
on, with the ports already closed. The ports of the domain are gated by the
synchroniser's output and the copy together, so they close the moment the
pin falls and open with the registers. The copy is ORed into every clock
gate's enable, so that no gated register keeps its state through a reset.

Core reset alone:

- both events alive in the core are dropped without trailers;
- ``hit_ready`` and ``seg_valid`` are low from the pin's fall until the
  registers leave reset, at the third edge after the pin rises;
- CTRL.RUN clears, and the configuration registers take their reset values.
  The weight memory keeps its contents, and the weight staging register is
  emptied. A core reset whose pin falls in the cycle that decodes a
  WSTAGE7 write, or in the cycle after it, lets the commit write its whole
  row to WADDR, and one that falls earlier leaves the row unchanged. No
  other row changes. The access ends with ERROR either way, so software
  must write WADDR and the row's eight words again after such an error;
- every access that reaches the core side while it is in reset ends with
  the two-cycle ERROR response, including one already waiting in the
  handshake. The core side acknowledges it with an error flag, and its
  acknowledge level follows the synchronised request level while in reset,
  so no request appears after the release. No reset crosses between the
  domains.

Fabric reset alone:

- the AHB-Lite slave returns to idle and holds ``ahb_hreadyout`` low until
  its registers leave reset, at the third fabric edge after the pin rises;
- an access already launched to the core keeps its request, address and
  data, because those registers are only loaded at a launch. The core
  finishes it, and its acknowledge is discarded. A new access waits (with
  ``ahb_hreadyout`` low) until that acknowledge has arrived;
- the slave's registers take the reset at the second fabric edge after the
  pin falls, so an address phase that ends at the first edge is taken all
  the same. Its access is launched, the core finishes it, and its
  acknowledge is discarded;
- the first access launched after the fabric synchroniser releases
  carries a mark, and the core side empties the weight staging register
  before serving it. This is how a fabric reset empties the staging
  register without a reset crossing the domains. Words staged by an access
  launched before or during the reset are emptied too;
- events keep running.

Minimum reset length. Each reset pin must stay low for at least 16 fabric
cycles (32 ns), alone or together. The bound is set by the handshake: an
access pending at a core reset must reach the core while it is still in
reset, which takes at most two core edges through the request synchroniser
and one edge to acknowledge (about 2.7 ns), and its error acknowledge must
cross back (two fabric edges) before the fabric side may be reset as well.
Six fabric cycles would do; 16 leaves margin for every pipeline, which
clears at the second core edge after the pin falls.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``func`` scan_en is held at 0 by
case analysis. In shift mode scan_en is free with its 2.0 ns budget, so that
shift paths through the clock gates and the scan_en tree are timed and
repaired. Every register is scanned except the two asynchronous flops of
each reset synchroniser. The registered reset copies are scanned. There are
eight chains: chain 7 holds the ``clk_fabric`` domain and chains 0 to 6
share the ``clk_core`` domain evenly, so no chain crosses domains and no
lockup latch is needed. No chain ends on a synchroniser's first stage. Every
clock gate's test enable is scan_en.

Unit boundaries
---------------

The units meet at these signals. Core units take ``clk`` (``clk_core``) and
``rst_n``, the synchronised core reset, active low and used synchronously.
Vectors of several lanes are flattened with lane 0 in the low bits.

gnn_ingest
~~~~~~~~~~

=================================== ===== ===========================================
signal                              dir   meaning
=================================== ===== ===========================================
hit_valid, hit_last, hit_data[63:0] in    the hit stream
hit_ready                           out   ingest takes a word
run                                 in    CTRL.RUN
sl_first[59:0], sl_last[59:0]       in    superlayer table, 6 bits per superlayer
banks_free                          in    accumulator banks may be written
acc_wr_en, acc_wr_bank[2:0],        out   one raw-hit write a cycle
acc_wr_addr[5:0], acc_wr_data[63:0]
frame_ready                         out   a frame is binned and its prefix sum done
frame_take                          in    one-cycle pulse: the sort takes the frame
rec_trigger[15:0], rec_hits[9:0],   out   ingest record, valid with frame_ready
rec_layer_drops[9:0],
rec_overflow_drops[9:0]
bin_value[1599:0]                   out   the 160 table entries, 10 bits each
bin_inc[1:0], bin_index[15:0]       in    sort increments of two entries a cycle
busy                                out   a frame is open or ready
=================================== ===== ===========================================

gnn_sorter
~~~~~~~~~~

=================================== ===== ===========================================
signal                              dir   meaning
=================================== ===== ===========================================
start                               in    pulse
hit_count[9:0]                      in    kept hits of the array record
done                                out   pulse
acc_rd_en[7:0], acc_rd_addr[47:0]   out   raw-hit reads
acc_rd_data[511:0]                  in    data of the previous cycle's reads
node_wr_en[7:0], node_wr_addr[47:0] out   node writes, full word
node_wr_data[511:0]
bin_value[1599:0]                   in    table entries
bin_inc[1:0], bin_index[15:0]       out   increments
=================================== ===== ===========================================

gnn_edge_builder
~~~~~~~~~~~~~~~~

=================================== ===== ===========================================
signal                              dir   meaning
=================================== ===== ===========================================
start                               in    pulse
done                                out   pulse
edge_count[10:0]                    out   stored edges, valid from done
edge_overflow                       out   more than 1,024 pairs passed
win_dphi[53:0], win_dz[62:0]        in    windows of pairs 0 to 8
bin_value[1599:0]                   in    end ranks
node_rd_en[7:0], node_rd_addr[47:0] out   node reads
node_rd_data[511:0]                 in    data of the previous cycle's reads
edge_wr_en[3:0], edge_wr_addr[31:0] out   edge writes
edge_wr_data[135:0]
=================================== ===== ===========================================

gnn_csr
~~~~~~~

===================================== ===== ===========================================
signal                                dir   meaning
===================================== ===== ===========================================
req_valid, req_write,                 in    one access from the handshake
req_addr[11:0], req_wdata[31:0]
req_after_reset                       in    first access after a fabric reset: the
                                            staging register is emptied first
resp_valid, resp_rdata[31:0],         out   its response, one or more cycles later
resp_error
run, threshold[7:0]                   out   CTRL.RUN, THRESHOLD
sl_first[59:0], sl_last[59:0]         out   SUPERLAYER table
win_dphi[53:0], win_dz[62:0]          out   WINDOW table
wmem_en, wmem_we, wmem_addr[5:0],     out   weight memory port, used only while idle
wmem_wdata[255:0]
wmem_rdata[255:0]                     in    weight memory read data
idle, ingest_busy, array_busy,        in    engine status
output_busy
event_done                            in    pulse as a trailer is accepted
last_trigger[15:0], last_segments,    in    that event's record
last_hits, last_edges,
last_layer_drops,
last_overflow_drops, last_flags[2:0]
===================================== ===== ===========================================

gnn_cdc_handshake
~~~~~~~~~~~~~~~~~

=================================== ===== ===========================================
signal                              dir   meaning
=================================== ===== ===========================================
f_clk, f_rst_n                      in    fabric clock and synchronised reset
f_launch, f_write, f_addr[11:0],    in    one-cycle pulse with the access
f_wdata[31:0]
f_busy                              out   an access is outstanding
f_done, f_rdata[31:0], f_error      out   one-cycle pulse with the response
c_clk, c_rst_n                      in    core clock and synchronised reset
c_req_valid, c_req_write,           out   to gnn_csr
c_req_addr, c_req_wdata
c_req_after_reset                   out   the access is the first launched after a
                                          fabric reset
c_resp_valid, c_resp_rdata,         in    from gnn_csr
c_resp_error
=================================== ===== ===========================================

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edge south, sized
from the synthesized area at 52% starting utilization: 267.03 x 133.65 um
of core. The bank slices form a U open to the south around the gather and
scatter crossbars, with the MAC array inside it. The south band holds the
weight memory, the AHB slave and CSRs at the west end, ingest in the
middle, the edge builder and edge banks next to the array, and the output
at the east end. The sums across and up are derived in the Nashik-GNN
implementation notes (sections "Outline" and "Macros").

Size
----

The planned size counts logic cells, buffers and ties aside, as sign-off's
size check does. The first synthesis gave 57,323 logic cells at MACS = 32,
61,828 at 36 and 62,196 at 40. Every size is above the estimate of about
50,000, so MACS = 32 is the nearest and is kept. The scatter queues
then grew from 8 to 32 messages, because an event whose edges all join one
node bank missed the cycle limit with 8, and the design came to 69,755
logic cells (21,443 flops). The planned size is corrected to about 70,000
logic cells. Tree, hold and repair buffers come
on top and are budgeted in the outline.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

Release 1.3: four node and four accumulator banks
-------------------------------------------------

Release 1.3 is a derivative of release 1.1 (THRESHOLD resets to 0x7F) that
holds the node states and the accumulators in four banks of 128 x 64
instead of eight of 64 x 64. The function, the arithmetic, the edge order,
the word formats, clocks, resets, modes and scan are those of release 1.1.
The interface does not change, and only the cycle counts of an event
differ, within the same limit of 15,000 cycles. This section gives what
differs. Where the text above names eight banks, it describes releases 1.0
to 1.2.

The frozen 1.0 sources are not edited. The derivative is their copy with
the patches of ``eco/`` and then those of ``bank4/`` (``rtl.patch``,
``tb.patch``, ``design.patch``), made by ``make bank4-source``. In the
patched RTL the top level, the gather, the sorter and the edge builder name
the count as the local parameter ``NODE_BANKS = 4``. The bank field
``rank[1:0]`` and the address field ``rank[8:2]`` are written into the
patch as well, so the count is set by the patch and not by a parameter
override. Releases 1.0 to 1.2 have no such parameter and keep eight banks.

Memories and mapping
~~~~~~~~~~~~~~~~~~~~

============================= ============================ ============================
item                          releases 1.0 to 1.2          release 1.3
============================= ============================ ============================
node banks                    8 x fakeregfile_64x64        4 x fakeregfile_128x64
accumulator banks             8 x fakeregfile_64x64        4 x fakeregfile_128x64
edge banks, weight memory     4 x fakeram7_256x34,         the same
                              1 x fakeram7_64x256
macros                        21                           13
node n, its accumulator word  bank n mod 8, address n/8    bank n mod 4, address n/4
kept hit k (accumulator bank) bank k mod 8, address k/8    bank k mod 4, address k/4
scatter lanes                 8 of 64 nodes, queue of 32   4 of 128 nodes, queue of 32
============================= ============================ ============================

The 128 x 64 banks sit behind the wrapper ``gnn_rf_128x64``. The macro has
the pins and timing views of the 64 x 64 with a 7-bit address, and the
wrapper keeps the read rules of ``gnn_rf_64x64`` (data in the next cycle,
the old word on a read of the address written at the same edge). In the
unit boundaries every bank vector has four lanes and every bank address
seven bits: ``acc_wr_bank[1:0]`` and ``acc_wr_addr[6:0]`` of ingest, and
enables ``[3:0]``, addresses ``[27:0]`` and data ``[255:0]`` on the bank
ports of the sorter and the edge builder.

Steps
~~~~~

- Ingest writes one raw-hit word a cycle as before, so four banks are
  enough, and it stays hidden under the fourth edge pass.
- Sort reads hits 2p and 2p+1 from accumulator banks 2(p mod 2) and
  2(p mod 2)+1 at address p/2, so the two still lie in different banks.
  Two ranks that share a node bank take two cycles, which with spread
  ranks happens to about one pair in four instead of one in eight. The
  workload's sort grows by about 35 cycles, and the worst case stays 512
  cycles.
- Edge build fills its 64-hit candidate buffer four hits a cycle, one from
  each node bank, so a full window takes 16 fill cycles instead of 8.
  Sources are read ahead in groups of four, one read a group. Comparison
  (four sources against 16 candidates a cycle) and the edge order do not
  change. A window is filled before it is compared, so it costs its fill
  cycles plus one cycle for each group of four sources and chunk of 16
  candidates.
- Gather keeps five cycles from read issue to the MAC operand register for
  each of the four node banks. An edge whose ends share a node bank needs
  two reads of it. The source is read early, in a cycle where the edge
  cannot issue or in the issue cycle of the edge ahead when that edge does
  not read the bank, and is held until its item. The array's two cycles an
  item absorb that read.
- Scatter lane b sits at accumulator bank b and takes the messages of ranks
  with ``rank[1:0]`` = b. Spread ranks load a lane with one message every
  four cycles. The worst case, every edge in one node bank, is one message
  a cycle as in releases 1.0 to 1.2, so the 32 credits still cover the
  18-cycle round trip. The accumulate and its bypass do not change.
- Node pass reads node n and its accumulator word from bank n mod 4 at
  address n/4, one node every two cycles, and writes both back there.

Throughput
~~~~~~~~~~

The passes, drains and weight loads take the cycles of the Throughput
table. The worst cases of the sort and the edge build are:

===================================== ============ ============
step                                  1.0 to 1.2   1.3
===================================== ============ ============
sort, every pair in one node bank     512          512
edge build, 256 against 256 in one    1,056        1,088
bin pair (4 windows, 1,024 compare)
edge build, three-bin frame           1,120        1,216
(12 windows, 1,024 compare)
===================================== ============ ============

The three-bin frame has 256 sources in bins b-1, b and b+1 of one
superlayer and 256 candidates in bin b of the next, so each source bin
takes the candidate bin in four windows. A sum of the steps leaves out the
scatter stalls of an event whose edges all join one node bank (design
review, DR-11), so the worst case is taken from measurement. The
three-bin frame with every sort pair and every edge in one node bank takes
14,781 cycles from frame accept to trailer in its bench run (r18).

The worst frame we know has 512 hits: 85 in each of phi bins b-1, b and
b+1 of superlayer s and 257 in bin b of superlayer s+1, with WDPHI[s] = 32,
WDZ[s] = 0 and z values such that exactly 1,024 pairs pass, all in sixteen
comparison cycles that pass 64 pairs each (four whole source groups of bin
b+1 against one whole 64-candidate window). Its arrival order puts about
250 of the 256 sort pairs in one node bank. Sent to an idle engine with
``seg_ready`` high, one word a cycle, it takes about 15,100 cycles from
frame accept to trailer on 1.1 and 1.4 and about 15,330 on 1.3 (about
14,590 and 14,820 from ``hit_last``), up to some 30 cycles fewer with
other s, b, weights and thresholds. Three such frames back to back leave
their trailers about 14,540 (1.1, 1.4) and 14,770 (1.3) cycles apart,
within the limit. This frame is not among the bench's runs, and no run record
holds these figures. The other measured figures, against release 1.1, are
in the Nashik-GNN verification (section "Release 1.3 bench").

Floorplan and size
~~~~~~~~~~~~~~~~~~

A slice pairs node bank b with accumulator bank b and its lane. The four
slices form a U open to the south around the gather, the scatter crossbar
and the MAC array, and the south band keeps the order of release 1.0. The
outline is derived from the frozen netlist at 52% starting utilization in
the Nashik-GNN implementation notes. The planned size is 60,000 logic
cells, and the first synthesis gave 56,390 logic cells, 15,662 flops and
1,228 clock gates (r18), with which the derivative's RTL is frozen.

Release 1.4: gated macro clocks
-------------------------------

Release 1.4 is release 1.1 (THRESHOLD resets to 0x7F) with the clock of
every macro gated by the macro's own enables. The function, the interface,
the clocks, the modes, the schedule and every cycle count are those of
release 1.1. The frozen 1.0 sources are not edited: release 1.4 is their
copy with the patches of ``eco/`` and then those of ``lp/``, made by
``make lp-source``.

Macro clocks
~~~~~~~~~~~~

Each wrapper gates its macro's clock pins through ``gnn_clock_gate``
instances of drive 8 (ICGx8DC), whose test enable is scan_en like that of
every other clock gate. A macro whose enables are low keeps its read data
and its contents, so a gated edge changes nothing that the design reads.

=================== ================================ ==========================
macro               clock pins                       gate enable
=================== ================================ ==========================
node bank           rclk                             rd_en
node bank           wclk                             wr_en
accumulator bank    rclk and wclk, one net           rd_en or wr_en
edge bank           clk                              en
weight memory       clk                              en
=================== ================================ ==========================

An accumulator bank keeps one clock net for both pins. The node pass
reads an accumulator word and clears it at the same edge, with the read's
enable and address registered once, and a scatter lane writes a sum at the
edge at which it reads the next message's word. On two gates at different
taps of the tree the write clock could reach the macro first, which
returns the new word instead of the old one, and no timing arc between
rclk and wclk would show it. A node bank gets two gates because no read
and write of one node-bank address meet at one edge in any run of the
bench. An assertion beside each node bank in the RTL fails the run where
they would (the Nashik-GNN verification, section "Release 1.4 bench").

Register stages
~~~~~~~~~~~~~~~

Three groups of registers that release 1.1 loads on every cycle load only
when their input has changed or their content is read, so that synthesis
gates their clocks. What a stage holds when it is read is unchanged.

- The gather's two read stages of each bank (``node_bank_q``,
  ``acc_bank_q``, ``node_transfer_q``, ``aggregate_transfer_q``) load in
  the cycle after a read of that bank's macro by any of its users, and
  one cycle later. A macro's read data changes only after such a read.
- A scatter lane's stage loads with each message it takes (``pop``), and
  its forward registers with each valid stage.
- An entry of the ingest bin table loads only when it is cleared, shifted
  or counted.
