Nashik-GNN interface specification
==================================

The block has three interfaces: the hit input and the segment output, both
valid/ready streams on ``clk_core``, and an AHB-Lite slave on
``clk_fabric``. Every output is driven by a register, gated only by the
reset of its domain, and every input lands in a register, so
no path runs from port to port. The function behind these ports is in the
specification (Nashik-GNN specification).

Ports
-----

=================== ===== ===== =========== ==========================================
port                dir   width clock       meaning
=================== ===== ===== =========== ==========================================
clk_core            in    1                 core clock, 1.125 GHz (1.25 GHz in release 1.2)
clk_fabric          in    1                 fabric clock, 500 MHz
rst_core_n          in    1     async       core reset, active low
rst_fabric_n        in    1     async       fabric reset, active low
hit_valid           in    1     clk_core    hit word valid
hit_ready           out   1     clk_core    ingest takes the word
hit_last            in    1     clk_core    last word of a frame
hit_data            in    64    clk_core    hit or header word
seg_valid           out   1     clk_core    segment or trailer word valid
seg_ready           in    1     clk_core    the router takes the word
seg_last            out   1     clk_core    trailer word
seg_data            out   32    clk_core    segment or trailer word
seg_trigger         out   16    clk_core    trigger number of the event
ahb_hsel            in    1     clk_fabric  AHB-Lite select
ahb_haddr           in    12    clk_fabric  byte address
ahb_htrans          in    2     clk_fabric  transfer type
ahb_hwrite          in    1     clk_fabric  write
ahb_hsize           in    3     clk_fabric  size, only 3'b010 (word) is served
ahb_hwdata          in    32    clk_fabric  write data
ahb_hready          in    1     clk_fabric  bus ready
ahb_hrdata          out   32    clk_fabric  read data
ahb_hreadyout       out   1     clk_fabric  slave ready
ahb_hresp           out   1     clk_fabric  0 OKAY, 1 ERROR
scan_en             in    1     shift       scan shift enable
scan_in             in    8     shift       chain inputs
scan_out            out   8     shift       chain outputs
=================== ===== ===== =========== ==========================================

Both streams transfer a word in every cycle in which valid and ready are
high. ``seg_valid`` never falls and ``seg_data``, ``seg_last`` and
``seg_trigger`` never change while a word waits. Outside the core reset,
``seg_last`` is low whenever ``seg_valid`` is low.
``hit_ready`` may change in any cycle. The hit source may lower
``hit_valid``, or change ``hit_data`` and ``hit_last``, before its word is
taken.

Hit stream
----------

A frame is one header word, any number of hit words, and ``hit_last`` on
its last word. A header with ``hit_last`` set is an empty frame.

=============== ===================================================
field           meaning
=============== ===================================================
[63:62]         word type: 2'b00 hit, 2'b01 header, 2'b1x reserved
header [15:0]   trigger number
hit [8:0]       phi, unsigned
hit [17:9]      z, two's complement
hit [23:18]     detector layer
other bits      ignored
=============== ===================================================

Outside a frame only a header is taken as a word of a frame, and other
words are discarded. Inside a frame a header or a reserved word is
ignored, but its ``hit_last`` still ends the frame.

``hit_ready`` is high when ingest may write the accumulator banks and
either a frame is open or RUN allows a new one. After ``hit_last`` it stays
low until the frame has been taken by the sort and the banks are free again
(from the start of that event's fourth edge pass). It is low while the core
is in reset.

Segment stream
--------------

========= =========== =================================================
word      seg_last    fields
========= =========== =================================================
segment   0           [9:0] source hit ID, [19:10] destination hit ID,
                      [27:20] score (INT8), [29:28] 0, [31:30] 2'b01
trailer   1           [10:0] segment count, [20:11] kept hits,
                      [21] hit overflow, [22] edge overflow,
                      [23] layer drop, [29:24] 0, [31:30] 2'b10
========= =========== =================================================

Every word of an event, the trailer included, carries that event's trigger
number on ``seg_trigger``. Events leave in the order their frames arrived,
and segments in edge order.

AHB-Lite slave
--------------

Only single word accesses are served (``ahb_hsize`` = 3'b010 and
``ahb_haddr[1:0]`` = 0). A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. A wrong size or an
unaligned address is refused by the slave itself with ERROR. Every other
access crosses to the core: the request leaves at the end of the data
phase, with its address and write data held, and the response comes back
about six fabric cycles later. ``ahb_hreadyout`` is low meanwhile. An ERROR
response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low,
then both high. An unmapped address, a write to a read-only register, a
read of a write-only register, and a configuration access while the engine
is busy also end with ERROR, and nothing is changed.
``ahb_hreadyout`` is low while the fabric side is in reset.

Register map
------------

======== ============= ====== ======== ===================================================
address  name          access class    fields
======== ============= ====== ======== ===================================================
0x000    CTRL          RW     always   [0] RUN, reset 0
0x004    STATUS        RO     always   [0] IDLE, [1] ingest busy, [2] array busy,
                                       [3] output busy, [4] RUN
0x008    CLEAR         WO     always   writing [0] = 1 clears EVENT_COUNT and STICKY
0x00C    EVENT_COUNT   RO     always   [15:0] trailers accepted since reset or clear, wraps
0x010    STICKY        RO     always   [0] hit overflow, [1] edge overflow,
                                       [2] layer drop, set by any accepted trailer
0x014    LAST_EVENT    RO     always   [15:0] trigger, [26:16] segment count
0x018    LAST_COUNTS   RO     always   [9:0] kept hits, [20:10] stored edges
0x01C    LAST_DROPS    RO     always   [9:0] layer drops, [25:16] overflow drops
0x020    THRESHOLD     RW     config   [7:0] score threshold (INT8), reset 0x7F (1.1) or 0 (1.0)
0x040    SUPERLAYER0   RW     config   [5:0] first layer, [13:8] last layer
...      ...
0x064    SUPERLAYER9   RW     config   reset: first 6s, last 6s+5 (s < 9), first 54, last 57
0x080    WINDOW0       RW     config   [5:0] dphi window (at most 32), [14:8] dz window;
...      ...                           reset 16 and 64
0x0A0    WINDOW8       RW     config
0x100    WSTAGE0       RW     config   staging word 0, row bits [31:0]
...      ...
0x11C    WSTAGE7       RW     config   staging word 7; a write commits the row
0x120    WADDR         RW     config   [5:0] row address, reset 0
0x140    WREAD0        RO     config   word 0 of weight row WADDR, read from the memory
...      ...
0x15C    WREAD7        RO     config   word 7
======== ============= ====== ======== ===================================================

The LAST registers and STICKY are loaded as a trailer is accepted and reset
to zero by the core reset. CLEAR leaves the LAST registers unchanged.
WSTAGE7 reads as zero, because its write commits and clears the staging
register. Unused bits read as zero and are ignored on writes.

The busy bits of STATUS are defined as follows:

- [1] ingest busy: a frame is open, or binned and not yet taken by the
  sort;
- [2] array busy: from the start of an event's sort to the end of its
  fourth edge pass;
- [3] output busy: from the start of the fourth edge pass until its
  trailer is accepted.

Configuration class. The registers marked config, and the weight memory
behind them, can be read and written only while the engine is idle. Any
other access to them ends with ERROR. The engine is idle when RUN is low,
no frame is open or waiting, the array is empty and the last trailer has
been accepted. CTRL and CLEAR can always be written.

Weight rows. A write of WSTAGE7 writes the whole staging register to row
WADDR, clears the staging register and increments WADDR (modulo 64). Words
not written since the last commit are written as zero. Either reset empties
the staging register. A read of WSTAGEk returns the staging word. A WINDOW
write whose dphi field (bits [5:0]) exceeds 32 ends with ERROR and leaves
the register unchanged.

Window and threshold values are taken at the start of each event's sort, so
they can only change between events.

THRESHOLD's reset differs between releases. In release 1.0 it resets to 0,
so an engine started before software writes THRESHOLD sends every segment
with a positive score. From release 1.1 it resets to 0x7F (127), and
since no score exceeds 127, such an engine sends a trailer only for each
event, with a segment count of 0, until THRESHOLD is written. The core
reset sets the value and the fabric reset leaves it unchanged in both
releases.

======= ================= ===========================================
release THRESHOLD reset   event before THRESHOLD is written
======= ================= ===========================================
1.0     0x00 (0)          segments with a score above 0, and trailer
1.1     0x7F (127)        trailer only, segment count 0
======= ================= ===========================================

Where requests meet
-------------------

========================================= =========================================================
case                                      outcome
========================================= =========================================================
RUN cleared in mid-frame                  the frame is finished; hit_ready then stays low
RUN cleared with a frame waiting or        every accepted frame is finished and its trailer sent;
an event in the array                      IDLE rises after the last trailer is accepted
RUN set again before IDLE                  no effect on events in flight; new frames are taken
config access while not idle              ERROR, no change
CTRL or CLEAR while busy                  served
two back-to-back events                   separate records; each word carries its own trigger
segments waiting at seg_ready low while   seg_trigger holds the waiting event's number; the next
the next event is sorted                  event's fourth edge pass waits for that trailer
output FIFO full                          the fourth edge pass holds back; no word is lost
event counter and trailer in one cycle    the write of CLEAR wins, the count restarts at 0
core reset, access waiting in handshake   ERROR
core reset, access arriving during it     ERROR
core reset in the cycle that decodes a    the row is written whole to WADDR, no other row changes,
WSTAGE7 write, or in the cycle after it   and the access ends with ERROR
access starting one fabric cycle          served normally (the core's registers have left reset
after rst_core_n rises                     before the request arrives)
fabric reset in the first data-phase      the access is launched all the same, at the edge that
cycle of a taken access                   ends that cycle, because the launch is one register;
                                          the core performs it and its acknowledge is discarded
fabric reset in the cycle of the address  the access is taken at the edge that ends that cycle,
phase                                     launched and finished by the core; its acknowledge is
                                          discarded
fabric reset before the edge that starts  the access is not taken and never reaches the core
its address phase
fabric reset, access launched to core     the core finishes it; its acknowledge is discarded
fabric reset, new access after release    waits until that acknowledge has arrived, then served
both resets together                      both sides return to idle; no access is served
========================================= =========================================================

Resets
------

Each reset pin must be held low for at least 16 fabric cycles (32 ns).
After a core reset the engine is stopped (RUN low), every event is dropped
without a trailer, and ingest waits for the next header once RUN is set.
After a fabric reset the bus sees ``ahb_hreadyout`` low until the slave's
registers leave reset, three fabric edges after the pin rises. After a core
reset ``hit_ready`` and ``seg_valid`` stay low until three core edges after
the pin rises.

Release 1.3
-----------

Release 1.3 holds the node states and the accumulators in four banks
instead of eight (Nashik-GNN specification, section "Release 1.3: four
node and four accumulator banks") and keeps this interface as it stands:
the ports, the register map, the word formats, the port budgets and the
reset behaviour, with THRESHOLD resetting to 0x7F as in release 1.1. No
item above depends on the bank count. Only the cycles that an event takes
differ, within the same limit of 15,000. A chip sees that in two places:
after ``hit_last``, ``hit_ready`` can stay low longer, because the fourth
edge pass that frees the banks starts later, and trailers come further
apart. The AHB-Lite response time and the minimum reset length do not
change.

Release 1.4
-----------

Release 1.4 gates the clock of every macro by the macro's own enables and
puts idle register stages behind clock gates (Nashik-GNN specification,
section "Release 1.4: gated macro clocks"). It keeps this interface as
release 1.1 has it, with THRESHOLD resetting to 0x7F. Every port accepts
and drives on exactly the cycles of release 1.1: each run of the bench
gives 1.1's cycle count and the same output words on the same cycles
(``make lp-runs``). In shift mode scan_en opens every gate, the macros'
too, so the scan chains shift as in release 1.1.
