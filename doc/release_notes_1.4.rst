Nashik-GNN release 1.4
======================

Release 1.4 of ``nashik_gnn`` is the power recovery of release 1.1: the
1.1 function, interface, clocks and cycle counts, with the clock of every
macro gated by the macro's own enables and the idle register stages
behind clock gates, laid out anew in the outline, pins, pin order and grid
of release 1.0. On the workload at TT it takes 74.1 mW against
187.6 mW for 1.1, an estimate that rests on the kit's macro views. It is
commit 9ea9e7b and its release run, r29: ``make signoff`` from a clean
checkout with the sign-off command's release bars rebuilt releases 1.0 to
1.4 and gave **SIGNOFF PASS** for all five configurations with nothing
open, and every own check of the five layouts passed. 1.4 came out byte
for byte as its record run, r28 (the sign-off command with ``--record``
on the layout of ``make lp``, in the working tree of ab9689a), and 1.0
to 1.3 as in release run r22.

What changes
------------

The RTL is the copy of the frozen sources with the 1.1 patch and the patch
of ``lp/`` (specification, section Release 1.4):

- Every macro clock pin is driven by a ``gnn_clock_gate`` of drive 8
  (ICGx8DC) inside the macro's wrapper, enabled by the macro's own
  enables: a node bank's rclk by rd_en and wclk by wr_en, both pins of an
  accumulator bank on one net by rd_en or wr_en, an edge bank's and the
  weight memory's clk by en. Every gate's test enable is scan_en (DR-16 to
  DR-18).
- The gather's four read stages of each bank, each scatter lane's stage
  and forward registers and the ingest bin table load only when their
  input changes and sit behind clock gates written in the RTL (49 gates).
- An assertion beside each node bank fails any run in which the bank
  reads and writes one address at one edge (DR-17).

The bench is 1.1's, unchanged. ``make lp-runs`` runs every run of it on
the 1.1 RTL and on 1.4's and holds the cycles and output words of each run
equal. The layout places each macro gate beside its pin, asks the tree
for the macro lead plus the gate's delay at the gate, and reports the gate
enables as a path group of their own. Releases 1.0 to 1.3 rebuild byte for
byte.

Power
-----

================================ ========== ========== ========== ==========
part                             1.1 (mW)   1.4 (mW)   change     plan
================================ ========== ========== ========== ==========
stated macro power               36.000     36.000     0          36.0
macro clock pins                 111.983    10.334     -101.649   about 13
other macro pins                 0.152      0.153      0
register clock pins (estimate)   11.769     6.698      -5.071
registers otherwise              2.692      2.704      +0.012
clock trees                      14.734     8.661      -6.073
clock gates                      2.181      1.445      -0.736
combinational logic              5.225      5.252      +0.027
leakage                          2.839      2.836      -0.003
total                            187.575    74.082     -113.493   about 89
================================ ========== ========== ========== ==========

Sign-off's power table on the workload at TT, split by
``scripts/power_split.py`` (r23 for 1.1, r28 for 1.4). The macros are
clocked only when enabled: an edge bank's clock on 8.7% of cycles, a node
bank's rclk on 11% and wclk on 2.2%, an accumulator bank's shared net on
11.8% to 12.8% and the weight memory's on 0.2%. The gated stages took
the ungated flops from 8,266 to 4,186, and the trees lost the macros'
pins and those flops' clock pins. Leakage, summed at each corner by
``make lp-leakage``: 3.90 / 2.83 / 2.77 mW at SS / TT / FF (1.1: 3.94 /
2.83 / 2.78 mW), 2.71 mW of it the macros' views. The goal is at most
110 mW; the block takes 74.1 mW, 33% under it and 40% of 1.1's.

Targets
-------

=============================== ================= ============================ ============================
target                          specification     1.1 (r14, r22)               1.4 (r28, r29)
=============================== ================= ============================ ============================
sign-off, every mode and corner SIGNOFF PASS      SIGNOFF PASS                 SIGNOFF PASS, release bars
power, workload at TT           <= 110 mW (1.4)   187.6 mW                     74.1 mW
setup, func, SS / TT / FF       >= 0              +34.2 / +191.4 / +262.8 ps   +45.9 / +198.2 / +268.9 ps
setup, shift, SS / TT / FF      >= 0              +465.1 / +591.3 / +656.5 ps  +503.9 / +618.7 / +681.8 ps
hold, SS / TT / FF, both modes  >= 0              +19.3 / +12.0 / +7.9 ps      +18.2 / +11.3 / +5.2 ps
cycles per 512-hit event        <= 15,000         13,460                       13,460
every bench run                 1.1's cycles      -                            equal digests, 12 of 12
gather latency, every bank      5 cycles          5 for all 8 banks            5 for all 8 banks
clk_core insertion, own check   360 ps            336 to 356 ps (SS)           295 to 314 ps (SS), 217 to
                                                                               236 (TT), 173 to 195 (FF)
clk_core skew SS / TT / FF      <= 40 ps          20.3 / - / 18.3 ps           19.1 / 18.8 / 21.3 ps
macro clock pin slew            <= 60 ps          -                            43.3 / 32.6 / 27.2 ps at
                                                                               SS / TT / FF
macro clock lead                30 ps planned     -                            19.5 to 30.4 ps (SS)
die area, outline and pins      1.0's             1.0's                        1.0's, 0 changes
starting, routed utilization    52% at freeze     51.9%, 62.7%                 52.4%, 61.2%
static IR drop                  <= 3% per rail    0.86% VDD, 0.89% VSS         0.37% VDD, 0.55% VSS
logic cells, clock gates        70,000 planned    70,802, 1,880                70,744, 1,958
SLVT share                      <= 32% of cells   0%                           0%
router violations, DRC, LVS     none              0, 0, pass                   0, 0, pass
coverage, lines and branches    >= 90%            98.95%, 98.68%               99.10%, 98.88%
mutants caught, all / control   >= 85% / >= 70%   29 of 30, 19 of 20           29 of 30, 19 of 20
=============================== ================= ============================ ============================

Sign-off's worst path of each mode and corner (r28): func SS setup
+45.9 ps from ``u_mac_array.product_q[0][1][0]`` to ``sum_a_q[0][0][16]``;
func TT and FF setup +198.2 and +268.9 ps from ``seg_ready`` to
``u_gather.out_credit_q[4]``; hold +18.2 / +11.3 ps at SS / TT on a scan
link into the gather's transfer stage of bank 3, and +5.2 ps at FF on a
scan link in lane 4 (``stage_message_q[5]`` to ``forward_data_q[10]``);
shift setup +503.9 / +618.7 / +681.8 ps on the handshake crossing into
``u_csr.stage_q``. Ports at SS in func (router extraction): input setup
+66.8, input hold +33.6, output setup +132.4, output hold +60.8 ps.

Hand-off package
----------------

``make lp-views`` builds the 1.4 package into ``build/lp/views/``, with
the content and checks of 1.0's: GDS, LEF, netlists, SPEF, func and shift
SDC, four Liberty views, the pin order and the spare list (689 spares in
53 regions, all free). The LEF and Liberty views are committed in
``views/lp/``, and the LEF's outline and pins equal 1.0's. The
integration notes say what 1.4 changes for the chip: new Liberty views,
power, leakage and drop.

Known weaknesses
----------------

Those of release 1.1 stand (release notes 1.0 and 1.1), and:

- The saving rests on the kit's macro views, which charge 1.345 pJ on
  every edge of a macro clock pin whether the macro is enabled or not. A
  compiled memory that charges a disabled edge less would save less.
- The first attempt at the idle stages (r27) gave them enables and left
  the gates to synthesis, which split each stage over eight or nine
  ICGx1 gates and raised the block's power by 2.9 mW; the bin table was
  not gated at all. The gates are now written in the RTL.
- The DR-17 check on node banks is an assertion in the RTL, since the
  sign-off bench may not reach inside the design; it runs in the RTL runs
  of the bench and not on the netlists, whose collision counts come only
  from ``make lp-runs`` on the RTL.
- Hold at FF is +5.2 ps, 2.7 ps less than 1.1's, on a scan link inside a
  scatter lane; the chip may take that much of the block's hold before it
  repairs inside it.
- DRC ran on a sample of the die's windows; the router's own check of the
  whole die found no violation. LVS traces metal to pins without device
  extraction. Power, drop and the macros' paths remain estimates, and
  leakage at SS and FF comes from the own sum, not from sign-off.
- A simulation of the whole workload run with every register of the
  design and the bench starting unknown stalls the bench's bus, on the 1.1
  RTL as on 1.4's, so it was seen while writing the checks and not
  traced. The bench runs from random two-state starts, as sign-off's
  does, and the reset-from-unknown check holds every control output known
  after reset.
- Two mutants survive, as in 1.1, both shown to change no output.

Rebuilding
----------

``make lp-signoff`` builds and judges release 1.4 alone; it makes the
patched copy itself. ``make signoff`` rebuilds the five releases from a
clean checkout and judges them one after the other.
