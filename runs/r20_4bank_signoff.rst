r20: release 1.3, first whole sign-off of the derivative
========================================================

``signoff run signoff/nashik_gnn_4bank.toml -j 8`` on the routed layout of
r19 (its second route), from the working tree that was committed as
feacd76 with the frozen section still in the configuration, followed by
the own checks. 28 minutes.

=========== ================================================================
verdict     SIGNOFF FAIL: 29 checks pass; frozen and record fail; antenna,
            levels and faults not applicable
frozen      error: the check reads its start, 1.0's routed DEF, with the
            derivative's macros, and 1.0's DEF holds the 64 x 64 register
            files (``unknown library cell referenced (fakeregfile_64x64)``)
record      no record of the derivative yet
=========== ================================================================

Both failures are of the configuration, not of the layout, and there was
nothing to close by class in the design. The frozen section was meant to
hold the ports and the pin order to 1.0's; it was removed, because the
derivative has an outline and pin places of its own and the own layout
check already holds every pin to the order of ``flow/pin_order.txt``. The
record is written by the next run (r21).

Figures
-------

=============================== ================ ================ =====================
figure                          derivative       1.1 (r14)        bound
=============================== ================ ================ =====================
setup func SS / TT / FF         +39.3 / +182.9   +34.2 / +191.4   >= 0
                                / +254.0 ps      / +262.8 ps
setup shift SS / TT / FF        +466.5 / +596.4  +465.1 / +591.3  >= 0
                                / +666.7 ps      / +656.5 ps
hold SS / TT / FF (both modes)  +24.6 / +14.3    +19.3 / +12.0    >= 0
                                / +6.7 ps        / +7.9 ps
sign-off clock latency, skew    302, 23 ps       -                -
port skew, clock slew (TT)      15 ps, 31.6 ps   11.1 ps, -       40 ps, 60 ps
logic cells (size check)        56,390           70,802           63,600
placed cells, cell area         68,408,          85,285,          -
                                11,848 um2       15,374 um2
utilization, routed             62.5%            62.7%            -
static drop VDD / VSS           0.61% / 0.64%    0.86% / 0.89%    3%
power at TT (macros, leakage)   133.0 mW         187.6 mW         -
                                (101.4, 1.8)     (150.8, 2.8)
DRC, router violations, LVS     0, 0, 7 of 7     0, 0, 7 of 7     0, 0, pass
die area                        29,227 um2       37,438 um2       33,000 um2
bench event cycles              13,740           13,460           15,000
=============================== ================ ================ =====================

The worst drop points lie on the macros: slice 0's node bank for VDD
(x 18.4, y 73.1 um) and slice 2's accumulator bank for VSS (x 162.0,
y 100.8 um), the densest macro power of the block (DR-15). The power
figures are estimates from the kit's typical views.

Sign-off's worst paths (``scripts/worst_paths.py``):

====== ====== ====== ========= =================================================================
mode   corner check  slack     path
====== ====== ====== ========= =================================================================
func   SS     setup  +39.3 ps  ``u_edge_builder.u_compactor.select_mask[48]`` to ``form_source[2][6]``
func   SS     hold   +24.6 ps  ``u_compactor.edge_wr_data[118]`` to ``u_edge_builder.next_source[3][8]``
func   TT     setup  +182.9 ps ``seg_ready`` to ``u_gather.out_credit_q[4]``
func   TT     hold   +14.3 ps  lane 1 ``queue_q[2][33]`` to ``queue_q[0][29]``
func   FF     setup  +254.0 ps ``seg_ready`` to ``u_gather.out_credit_q[4]``
func   FF     hold   +6.7 ps   lane 0 ``forward_data_q[46]`` to ``forward_data_q[0]``
shift  SS     setup  +466.5 ps ``u_cdc_handshake.request_after_reset`` (clk_fabric) to
                               ``u_csr.stage_q[1][26]``, bounded to one core period
shift  each   hold             as func, at SS, TT and FF
====== ====== ====== ========= =================================================================

Own checks
----------

The layout check, clock trees (SS, TT, FF), SLVT share (0%), gather
latency (5 cycles on each of the four node banks) and the views passed.
Scan shift and reset from unknown failed to start: both took the macro
models of the working folder, which has no 128 x 64 model. Both now take
the copy's models, and then passed: scan shift through all eight chains
(2,222 or 2,223 flops in the core chains, 102 in the fabric chain),
reset from unknown 36 of 36.

Clock trees (own check, bound 360 ps insertion and 40 ps skew):

=========== ================= ================= =================
clock       SS                TT                FF
=========== ================= ================= =================
clk_core    315.6 to 341.1 ps 234.0 to 258.3 ps 187.6 to 211.8 ps
            (skew 25.5)       (skew 24.3)       (skew 24.3)
clk_fabric  127.3 to 129.9 ps 93.1 to 95.8 ps   73.3 to 76.0 ps
=========== ================= ================= =================

The port allowance on this layout (``make bank4-port-allowance``, SS,
sign-off's parasitics) is 300.4 ps behind ``u_output.trigger_q[5]``
(clock-to-output 102.7 ps, logic and wire 172.7 ps, uncertainty 25 ps),
and the inputs ask for no least insertion; the implementation notes
(Tree bounds measured) give what follows from it.
