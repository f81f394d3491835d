r24: release 1.4, gated macro clocks, bench and first synthesis
================================================================

The first patch of ``lp/`` gated the clock of every macro in its wrapper
and left the rest of the 1.1 RTL as it was. Each accumulator bank got one
gated net for rclk and wclk, each node bank two gates, and every macro gate
is an ICGx8DC whose test enable is scan_en (DR-16, DR-17, DR-18). The
bench patch added the DR-17 collision check on every register file and a
digest of each run (core cycles from reset release, output words and a hash
of every accepted segment word with its cycle). Both were bound into the
design, which sign-off's design check later refused (r27), so the node
banks' rule became an assertion in the RTL and the two files run only
under ``make lp-runs``.

Bench
-----

Every run of the bench passed on the patched RTL, and ``make lp-runs``
(``tests/lp/compare_runs.sh``) gave the same digest for every run on the
1.1 RTL and on release 1.4's, so no cycle and no output word moved. The
same digests came from both simulators the bench runs in, and from the
routed 1.1 netlist on three runs.

================= ======== ======= ====================
run               cycles   words   hash
================= ======== ======= ====================
workload          58,788   2,025   4ab11a05c48a69b3
b2b               24,550   446     7aa54d493642d733
reload            32,852   410     1adbdd173e417675
dense             48,353   515     a75b567ea94f0948
core_reset        9,013    32      efe3f677bc28ac5f
threshold_reset   16,166   102     edf47fc29a0b2d8c
ahb_reset         16,015   0       cbf29ce484222325
fabric_reset      7,906    81      5070b30d7cf8e0f8
overflow          18,416   507     ece8dd5781878ae5
empty             11,618   15      978b8a61abff3a58
ahb_errors        6,009    0       cbf29ce484222325
backpressure      25,561   671     bc8a35157970e8bd
resets_random     25,820   316     bc45cd378869a6f2
================= ======== ======= ====================

The workload's ``event_cycles`` stayed 13,460 and the dense pair's
``dense_cycles`` 14,391, as in 1.1.

No node bank read and wrote one address at one edge in any run, so the
node banks keep their two gates. Every accumulator bank does, about 1,030
times on the workload: mostly the node pass's read and clear, and 3 to 12
times a run a scatter lane's write of a sum at the edge of the next read
of the same word, which the bypass covers. Both need the shared net.

The collision check was seen to fail on a copy in which node bank 3 also
read the written address on every write (1,280 errors on the workload), with
its node-bank rule pointed at the accumulator banks, and on a bank it could
not name. The digest comparison failed on a copy with node bank 5's write
gate stuck low, where the bench itself still passed on the empty run
(11,519 cycles against 11,618), and on a bench without the digest.

First synthesis
---------------

=================== ========== ========== ==========
figure              1.1        1.4        change
=================== ========== ========== ==========
logic cells         70,802     70,056     -746
flops               21,443     21,443     0
clock gates         1,880      1,909      +29
buffers             118        104        -14
=================== ========== ========== ==========

The 29 new gates are the macros' (16 for the node banks, 8 for the
accumulator banks, 4 for the edge banks, 1 for the weight memory). The
other logic is 1.1's, and synthesis found it in 746 cells fewer; the
layout estimate's worst path, from the core reset synchroniser to
``hit_ready``, is the same kind of path as in 1.1 and was met after
placement.

The duty of every macro port on the workload is in r23. On release 1.4's
first layout (r26) the macros' clock pins toggle on 8.7% of cycles for an
edge bank, 11% (rclk) and 2.2% (wclk) for a node bank, 11.8% to 12.8% for
an accumulator bank's shared net and 0.2% for the weight memory.
