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
                ``seg_trigger`` on every word and trailer; random ready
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

Unit and block tests
--------------------

=============================== ===============================================================
test                            checks
=============================== ===============================================================
``tests/units/run_control.sh``  AHB-Lite slave, handshake and CSRs with both clocks: register
                                map, every error, idle-only access, staging, and each reset in
                                every fabric cycle of a pending access (3,453 checks a seed)
``tests/units/run_frontend.sh`` ingest, sorter and edge builder against the specification's
                                rules, the edge builder against its loop, literally
``tests/gather/run.sh``         the read-to-operand latency of each of the eight node banks,
                                measured from the data that lands; 5 cycles at 32, 36 and 40
``make scan-shift``             a pattern through each of the eight chains of the layout's
                                netlist, every chained flop probed
``make reset-x``                every control output known after both resets from an unknown
                                start, and a first AHB access served
``make views``                  every hand-off view against the layout's ports and outline,
                                and each fast timing view at least 5% faster than the slow one
                                on every clock-to-output arc and minimum period
``make spare-check-test``       the layout check's spare item, on a copy of the layout
                                without one region's spare group
``python3 -m unittest``         the reference model's rules on hand-worked examples
(in ``model/``)
=============================== ===============================================================

Each of these was seen to fail on a bad input: a flipped expected value, a
wrong expected latency, swapped or reordered chain links, a run without the
random start of the handshake, broken copies of the model, a renamed pin in
a timing view, a fast view written with both corners loaded, whose
minimum periods were the slow corner's, a layout without one region's
spare cells, and spare flops whose clock pins were left unconnected.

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
  which sign-off's crossings check holds.
- The scan test shifts only. Capture is not a sign-off mode and is not
  simulated.
- Two mutants survive, and both change no output: ``s1_end``'s reset
  value in ingest (the state machine is still idle when the stray pulse
  arrives) and the sorter's skid load in a stall (the banks hold their
  read data), each shown by an equivalence proof of the unit against the
  mutant. A third, which raised ``seg_last`` while ``seg_valid`` was low,
  survived until the interface specification ruled that out and every
  run checked it (29 of 30 and 19 of 20 since).
