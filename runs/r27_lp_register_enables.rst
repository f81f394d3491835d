r27: release 1.4, register enables for the idle stages, and the bench's binds refused
======================================================================================

r26 showed 8,266 flops that synthesis had left clocked on every cycle. The
largest idle groups had no enable in the RTL, so the second patch gave
them one: the gather's four read stages of each bank load in the cycle
after a read of the bank's macro (by any of its users) and one cycle later,
a scatter lane's stage loads with each message and its forward registers
with each valid stage, and an entry of the bin table loads only when it is
cleared, shifted or counted. What each register holds when it is read is
unchanged, and ``make lp-runs`` gave 1.1's digest on every run. The layout
was rebuilt (``make lp``) and judged with ``signoff run
signoff/nashik_gnn_lp.toml -j 8 --record`` (59 minutes).

Result
------

29 checks passed and ``design`` failed::

    FAIL  design       13 of 14 items passed, 102 s
        fail bench/inside: 2 places where the bench reaches inside the design:
        .../tb/bank_collision_check.sv:131 bind fakeregfile_64x64,
        .../tb/run_digest.sv:65 bind nashik_gnn_tb

The sign-off bench may not reach inside the design, and a ``bind`` counts
as that. The DR-17 rule therefore became an assertion in the patched RTL
beside each node bank (``$error`` in a block that synthesis skips, as the
scatter lanes' collision check of 1.0), which fails every RTL run of the
bench where a node bank would read and write one address at one edge; it
was seen to fail the workload on a copy in which node bank 3 also reads
the address it writes. The collision counts and the digest moved to
``tests/lp/`` and are bound only by ``make lp-runs``. The record rows that
this run wrote were not kept.

Power
-----

================================ ========== ========== ==========
part                             r26 (mW)   r27 (mW)   change
================================ ========== ========== ==========
macro clock pins                 10.334     10.334     0
register clock pins (estimate)   11.771     8.799      -2.972
registers otherwise              2.727      2.807      +0.080
clock trees                      10.735     15.059     +4.324
clock gates                      1.349      2.627      +1.278
combinational logic              5.113      5.280      +0.167
leakage                          2.832      2.846      +0.014
total                            81.013     83.906     +2.893
================================ ========== ========== ==========

The gated flops lost 3.0 mW of clock-pin power, but the block gained
2.9 mW. Synthesis gave each 64-bit stage eight or nine ICGx1 gates of
about seven flops (368 new gates, 2,277 in all), each clocked on every
cycle, and the tree grew from 820 to 1,011 cells and from 310 to 357 ps
of insertion at SS to reach them. The bin table kept its multiplexers:
synthesis did not gate its 160 entries of ten bits, whose enables come
from the bin decode. Cell area rose from 14,577 to 15,846 um2, most of it
hold buffers behind the deeper tree; hold at FF fell to +4.6 ps.

Setup was +52.7 ps at SS and the static drop, gate-level runs, mutants
and every other check passed.

Fix
---

The enables stay, and the stages get clock gates written in the RTL, one
for each stage of each bank (32 in the gather), two for each scatter lane
(16) and one for the whole bin table, which is open when the table is
cleared, shifted or any hit is counted. A gate then drives 34 to 1,600
flops and the tree builder puts a tree behind it, as it does for the
MAC array's weight cache. First synthesis: 70,744 logic cells and 1,958
clock gates (r26: 70,056 and 1,909). The record run on that layout is
r28.
