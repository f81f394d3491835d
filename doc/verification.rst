Nashik-GNN verification
=======================

The design is verified against a bit-exact reference model written from
the specification (``model/gnn_model.py``). The model's generator
(``model/gen_cases.py``) writes each case's configuration, input words and
expected output words into ``tests/cases/``. The top-level testbench
(``tb/nashik_gnn_tb.sv``) was written from the specification and the
interface specification alone, without reading the RTL. It drives the
case files through the ports, compares every output word with the model's,
and checks the stream and bus rules in every run.

Top-level testbench
-------------------

Each run is selected by ``+test=NAME``. Every run checks that a waiting
segment word, its ``seg_last`` and its ``seg_trigger`` do not change until
taken, that ``seg_last`` is low while ``seg_valid`` is low outside the
core reset, that ``hit_ready`` and ``seg_valid`` are low while the core is
in reset, and that the bus never hangs. A watchdog ends a stuck run with
``BENCH FAIL``.

=============== =========================================================== ==============
run             checks                                                      finding
=============== =========================================================== ==============
workload        four back-to-back events of 512 hits and 1,024 edges with   throughput
                ``seg_ready`` high; prints ``FIGURE event_cycles``, the
                worst interval between trailers, at most 15,000
b2b             four events with different trigger numbers and drops;       DR-1
                ``seg_trigger`` on every word and trailer; random ready;
                an event of 151 kept hits whose last hit, sorted alone,
                leaves in a segment with a hit one phi bin below it, so
                the bin table must count that hit
reload          RUN cleared with the next frame queued; config accesses     DR-2
                refused until idle; accepted frames finish with the old
                weights, later frames use the new ones
dense           256 hits against 256 in one bin pair; prints                DR-3
                ``FIGURE dense_cycles``, at most 15,000; then an event
                whose 1,024 edges all run from node bank 4 to node
                bank 5, so that two scatter lanes take every message,
                also at most 15,000 cycles
core_reset      core reset in mid-frame and in a late pass with the next    DR-4
                frame half taken; no false trigger, no trailer of a dropped
                event, the next whole frame right
ahb_reset       core reset, fabric reset and both, asserted in each fabric  DR-5, DR-6
                cycle of a pending read and write at the minimum length;
                the outcome of each case in "Where requests meet"; an
                access in the first cycle after each reset; every staged
                weight word emptied by each reset, also in the row
                committed next
fabric_reset    CTRL write with ``rst_fabric_n`` falling 0.5 ns after the   R-12
                launch while events run; the write is performed once
overflow        hit and edge overflow, drops, trailer flags, LAST and       minor
                STICKY registers, hit IDs past 511
empty           empty frames, words before the first header, frames with    minor
                no segment, CLEAR racing a trailer
ahb_errors      every ERROR case and its two-cycle shape; nothing changes;  minor
                reset value of every register
backpressure    ``seg_ready`` low for long stretches, also while a trailer  R-11
                waits and the next frame is sorted
resets_random   both resets at the minimum length, alone and together, at   DR-6
                random times with bus traffic; a clean event after each
=============== =========================================================== ==============

All twelve runs pass in Verilator, as the sign-off command builds them, and
in the project's simulator (``make sim TEST=name``). The twelve take about
4 s of CPU together after a build of about half a minute.

Release 1.1 bench
-----------------

Release 1.1 resets THRESHOLD to 0x7F. Its bench is the 1.0 bench with
``eco/tb.patch`` applied, in the copy under ``build/eco1/source``, and the
reference model takes ``eco/model.patch``. The sign-off command allows at
most twelve runs, so the new test shares a simulation with core_reset:
``+test=`` takes a comma-separated list, both resets are pulsed between
the tests, and the run list entry is ``+test=core_reset,threshold_reset``.

================ ========================================================
test             checks
================ ========================================================
threshold_reset  THRESHOLD reads 0x7F after both resets and after each of
                 three core resets that follow writes of 0x00, 0x80 and
                 0x7E; a fabric reset leaves a written 0x5A; with the
                 configuration of reload_a applied without its THRESHOLD
                 write, the event 0x0A00 leaves a trailer only, with
                 count 0 and the case's kept-hit count; after THRESHOLD =
                 0 the same event gives the case's 99 segments; after a
                 core reset in mid-frame THRESHOLD is 0x7F again and the
                 event leaves a trailer only
================ ========================================================

The reset-value checks of ahb_reset, ahb_errors and the control unit test
expect 0x7F. No other run relied on the old value, because every case's
configuration writes THRESHOLD first. On the 1.0 RTL the new test fails on
its first read (``THRESHOLD reads 00000000, expected 0000007f``) and on the
event (the first segment word where the trailer was due), and it fails the
same way on the 1.0 final netlist (runs/r13).

Release 1.2 bench
-----------------

Release 1.2 is the function of release 1.1 at 0.8 ns, so its bench is the
1.1 bench, unchanged and as locked: the copy under ``build/eco1/source``
with ``eco/tb.patch`` applied. The grade's design description (written by
``scripts/grade_design.py``) gives clk_core 0.8 ns, and the sign-off bench
adds ``+period_ns=0.8`` to each of the twelve runs; no run was dropped or
changed. All 16 checks of the bench passed at 0.8 ns in r16 with the same
cycle counts as 1.1 (13,460 for the workload, 14,391 for the dense bin
pair), since the RTL counts cycles and not time. In the same run the
sign-off command's gate-level runs passed on the grade's synthesized and
final netlists, and its coverage and mutant checks on the patched RTL.

The own checks of the grade's layout are those of 1.0 on the grade's
files: layout check, scan shift through all eight chains of the routed
netlist, reset from unknown on the patched RTL with ``+period_ns=0.8``,
gather latency (the gather bench counts cycles, so its result does not
depend on the period; the 5-cycle gather's timing at 0.8 ns is the
layout's setup check), clock trees against the grade's bounds, SLVT
share, views, and a new LEF comparison: ``scripts/compare_lef.py`` holds
the grade's abstract to 1.0's committed outline and pins and lists the
obstruction layers that differ. Its own test,
``tests/layout/lef_compare.sh`` (in CI), sees it fail on a copy with one
pin shape moved by 64 nm and on a copy one row taller.

Release 1.3 bench
-----------------

Release 1.3 holds the node states and the accumulators in four banks
(specification, section "Release 1.3: four node and four accumulator
banks"). Its bench is the 1.1 bench with ``bank4/tb.patch`` applied after
``eco/tb.patch``, in the copy under ``build/bank4/source``. No run is
dropped or weakened, and the sign-off bench keeps twelve runs.

============ ================================================================
part         change
============ ================================================================
dense        the lane-pair event runs from node bank 2 to node bank 3 and
             the one-lane event within node bank 2, on every other node of
             those banks, so each keeps its 1,024 edges and every sort pair
             in one bank
three_bin    new, in the entry ``+test=dense,three_bin``: the frame of
             DR-11, with 84, 88 and 84 sources in phi bins 7, 8 and 9 of
             superlayer 0 and 256 candidates in bin 8 of superlayer 1,
             source m sent just before candidate m, 1,024 edges within node
             bank 2; prints ``FIGURE three_bin_cycles``, at most 15,000
plan model   a frame's ranks, banks, windows and passing pairs, from the
             specification's rules and the registers as last written
macro model  ``tb/macros/fakeregfile_128x64.sv``, from the LEF's pin names
============ ================================================================

Each mapped or new frame is checked against its intent before it is sent.
The run fails unless the plan gives 1,024 edges, edges only between the
intended banks and every sort pair in one node bank, and for the three-bin
frame also 3 source bins and 12 windows. After the event the stored edge
count in LAST_COUNTS must equal the plan's.

The gather bench of the copy (``make bank4-gather``) runs the gather on
four node and four accumulator banks of 128 x 64 with 96 edges. Edges take
every pair of banks in turn, and edges 6 and 7 of every eight join one
bank, so the early source read occurs for the head and for the edge behind
it. For each bank the check requires a single latency of 5 over all reads
and at least one read for an edge within the bank, and every operand byte
must equal the item's. All four banks show 5 cycles at MACS 32, 36 and 40.
The check was seen to fail on a gather copy with an extra register on
bank 2, on a wrong expected latency and on an edge table without
same-bank edges.

``rtl.patch`` also updates the ingest, sorter and edge-builder benches of
``tests/units`` for four banks of 128 words. The sorter's bound for 512
spread hits rises from 330 to 350 cycles, and the edge builder gets a case
of three source bins against one, bounded at 1,400 cycles. They pass under
``make bank4-units``, which also runs the control bench, and a flipped
expected value fails each of the three.

Coverage of the patched RTL is 99.09% of lines and 98.87% of branches, and
29 of 30 and 19 of 20 mutants are killed, the survivors being those of 1.0
and 1.1 (r18). The 1.1 column below is the same bench on the 1.1 RTL
(``make bank4-bench-on-1.1``, seed 1), so both columns run the same frames.

====================================== ========== ========== ==========
run                                    1.1        1.3        change
====================================== ========== ========== ==========
workload, ``event_cycles``             13,460     13,740     +280
dense bin pair, ``dense_cycles``       14,391     14,453     +62
lane-pair event                        14,608     14,640     +32
one-lane event                         14,613     14,646     +33
three-bin frame, ``three_bin_cycles``  14,685     14,781     +96
====================================== ========== ========== ==========

Most of the workload's growth is in the edge build, where each source bin
now waits 16 cycles for every window. These are RTL results. The gate-level
runs and the own checks of the derivative's layout come with its sign-off
run.

Release 1.4 bench
-----------------

Release 1.4 runs the locked bench of 1.1 unchanged, with every run. Two
checks are added, and neither is part of the bench that sign-off builds,
because sign-off's design check refuses a bench that reaches inside the
design (a ``bind`` into it):

- An assertion beside each node bank in the patched RTL
  (``lp/rtl.patch``) fails the run at any edge at which the bank reads
  and writes one address, since a node bank has a gate for each clock pin
  (DR-17). It runs in every RTL run of the bench, in sign-off's too.
- ``make lp-runs`` (``tests/lp/compare_runs.sh``) runs the whole bench on
  the 1.1 RTL and on release 1.4's with two more files bound in.
  ``tests/lp/run_digest.sv`` prints one line a run with the core cycles
  from the first reset release to the end of the run, the accepted segment
  words and a hash of each word with its cycle, and the script fails
  unless every run passes on both RTLs with equal digests.
  ``tests/lp/bank_collision_check.sv`` is bound to every register-file
  macro and counts, bank by bank, the edges at which a bank reads and
  writes one address.

No node bank has such an edge in any run. The accumulator banks have about
1,030 on the workload, from the node pass's read and clear and, a few times
a run, from a scatter lane whose write of a sum meets the read of the same
word. Every digest is equal to 1.1's, so every cycle count is 1.1's (r24).
The assertion was seen to fail a workload run on a copy in which node bank
3 also reads the address it writes. The collision count was seen to fail
on that copy, with its node-bank rule pointed at the accumulator banks and
on a bank it could not name, and the comparison on a copy with one write
gate stuck low, which the bench alone passes on the empty run.

The gather bench of the copy (``make lp-gather``) drives the gated
wrappers, the accumulator banks on one net, and the gather's read stages,
which now load on their bank's read enables. It shows 5 cycles for each of
the eight node banks, as in 1.1.

Unit and block tests
--------------------

=============================== ===============================================================
test                            checks
=============================== ===============================================================
``tests/units/run_control.sh``  AHB-Lite slave, handshake and CSRs with both clocks: register
                                map, every error, idle-only access, staging, and each reset in
                                every fabric cycle of a pending access; a short fabric reset
                                with the core clock held, after which the next access must
                                wait for the old acknowledge; no launch while an acknowledge is
                                awaited; both domains leave reset at the third edge (3,455
                                checks a seed)
``tests/units/run_frontend.sh`` ingest, sorter and edge builder against the specification's
                                rules, the edge builder against its loop, literally
``tests/gather/run.sh``         the read-to-operand latency of each of the eight node banks,
                                measured from the data that lands; 5 cycles at 32, 36 and 40
``make scan-shift``             a pattern through each of the eight chains of the layout's
                                netlist, every chained flop probed
``make reset-x``                every control output known after both resets from an unknown
                                start, and a first AHB access served
``make reset-skew``             the whole block with the register file's memory-port registers
                                taking the core reset 40 ps after the rest of the file, and
                                40 ps before it: a weight commit with the reset pin falling in
                                every core cycle of the access, 5 to 700 ps before the edge
                                (101 points a skew); no row but WADDR may change and WADDR only
                                whole, on the sources of 1.0, 1.1 and 1.2, 1.3 and 1.4
``make views``                  every hand-off view against the layout's ports and outline,
                                and each fast timing view at least 5% faster than the slow one
                                on every clock-to-output arc and minimum period
``make spare-check-test``       the layout check's spare item, on a copy of the layout
                                without one region's spare group
``python3 -m unittest``         the reference model's rules on hand-worked examples
(in ``model/``)
``make lp-runs``                every run of the bench on the 1.1 RTL and on release 1.4's,
                                with equal cycles and output words, and the register files'
                                collision counts
``make power-split-test``       the power split reproduces sign-off's power figure, and fails
                                on broken copies of a sign-off run
=============================== ===============================================================

Each of these was seen to fail on a bad input: a flipped expected value, a
wrong expected latency, swapped or reordered chain links, a run without the
random start of the handshake, broken copies of the model, a renamed pin in
a timing view, a fast view written with both corners loaded, whose
minimum periods were the slow corner's, a layout without one region's
spare cells, and spare flops whose clock pins were left unconnected. The
checks of release 1.4 failed on a node bank forced to read what it
writes, on one write gate stuck low, on a cut power table, a missing or
garbled activity line and a changed total, on a macro pin slew limit of
30 ps, and, for the leakage sum, on a corner without Liberty. The reset
skew test failed on the RTL before the registered reset copy: row 0 took
the commit's last word and seven zeros at two points of the late skew
(r30). The control bench's launch check and its short-reset wait failed on
a copy of the slave that launches an access without waiting for the old
acknowledge (r30).

What is not covered
-------------------

- The reset-from-unknown run starts the handshake and the synchronisers
  (``gnn_cdc_handshake``, ``gnn_sync``) from random values, because their
  request, acknowledge and held registers are not reset by design. Their
  own recovery from an unknown state is therefore not shown in four
  states. The registers of ``gnn_cdc_handshake`` that do have a reset are
  also started at random in that run.
- The 16-bit saturation of the sums and the negative side of the
  aggregate saturation cannot be seen at the ports (see the
  specification's interaction network), so only the model's unit tests
  cover them.
- Metastability is not modelled. The crossings rest on their structure,
  which sign-off's crossings check holds. The registered reset copy
  samples the pin's asynchronous fall through the synchroniser's first
  stage. A copy that went metastable at that edge would have the rest of
  the period, less the reset net's delay, to settle before the registers
  take it.
- The reset skew test delays the reset only inside the register file, by
  40 ps either way, at one phase between the two clocks and with one seed
  of the random start. Skew at the handshake, the slave or the memory
  wrapper, and offsets between 20 and 200 ps before an edge, are not run.
- The scan test shifts only. Capture is not a sign-off mode and is not
  simulated.
- One frame of the cases shows at the ports that the bin table counts the
  last hit of an odd frame, which the sort takes alone: b2b's second
  event. The other odd frame, small's second event, gives the same output
  without that count. The sorter unit bench checks the table after every
  event, but ``make`` runs the unit benches only on the 1.3 copy
  (``make bank4-units``), and CI runs none of them.
- Two mutants survive, and both change no output: ``s1_end``'s reset
  value in ingest (the state machine is still idle when the stray pulse
  arrives) and the sorter's skid load in a stall (the banks hold their
  read data), each shown by an equivalence proof of the unit against the
  mutant. A third, which raised ``seg_last`` while ``seg_valid`` was low,
  survived until the interface specification ruled that out and every
  run checked it (29 of 30 and 19 of 20 since).

Release 1.3 adds these:

- The three-bin frame splits its 256 sources 84, 88 and 84, which fill
  whole groups of four and give 1,024 compare cycles. A split of 85, 85 and
  86 leaves a part group in each bin and costs 32 more cycles. No run
  covers it.
- The three-bin figure runs from frame accept to trailer on an idle
  engine. No run measures that frame behind another event.
- The gather check names the read behind an operand by its bank and the
  low four bits of its address only. A word from another address with the
  same low bits still fails the data check, which compares every byte of
  the item, but its latency may be credited to the wrong read.
- The plan model is written in the bench from the specification, not taken
  from the reference model, and only its edge count is checked against the
  design. An error in its banks or windows that leaves the count right
  would go unseen.
