r31: record runs of releases 1.0.1 to 1.4.1
============================================

``signoff run signoff/NAME.toml -j 8 --record`` on each of the five layouts
of r30's final version, one after the other, in the working tree of commit
aa6cf1c (1.0.1, 1.2.1, 1.3.1, 1.4.1) and f0abca6 (1.1.1, after the ECO's
polarity fix), with the code of those commits. Each run wrote its 15
figures to ``runs/signoff.csv``. The own checks of every layout ran beside
them (``make own-checks``, ``eco1-own-checks``, ``g1250-own-checks``,
``bank4-own-checks``, ``lp-own-checks``).

Verdicts
--------

=========== ================================================================ ==========
level       verdict                                                          time
=========== ================================================================ ==========
1.0.1       SIGNOFF PASS, 29 passed; N/A frozen, antenna, levels, faults,    about 35
            record                                                           min
1.1.1       SIGNOFF PASS, 30 passed; N/A antenna, levels, faults, record;    32 min
            frozen 7 of 7 and the zero-change goals passed
1.2.1       SIGNOFF PASS, 30 passed; N/A antenna, levels, faults, record     35 min
1.3.1       SIGNOFF PASS, 29 passed; N/A frozen, antenna, levels, faults,    28 min
            record
1.4.1       SIGNOFF PASS, 30 passed; N/A antenna, levels, faults, record;    38 min
            goals passed (power_mw 78.885, at most 110)
=========== ================================================================ ==========

The first 1.0.1 run, on the first version of the copy, failed the
crossings check, and the first 1.1.1 run stopped in its power check on the
ECO's polarity fault; both are in r30.

Figures
-------

======================== ============== ============== ============== ============== ============== ==============
target                   specification  1.0.1          1.1.1          1.2.1          1.3.1          1.4.1
======================== ============== ============== ============== ============== ============== ==============
sign-off                 SIGNOFF PASS   PASS           PASS           PASS           PASS           PASS
setup func SS / TT / FF  >= 0           +47.2 / +214.8 +47.2 / +214.8 +40.4 / +142.5 +27.7 / +192.4 +38.7 / +193.2
(ps)                                    / +297.2       / +297.2       / +190.3       / +259.4       / +261.8
setup shift SS (ps)      >= 0           +504.7         +504.7         +354.8         +537.3         +455.1
hold SS / TT / FF (ps)   >= 0           +24.0 / +14.7  +24.0 / +14.7  +25.3 / +14.4  +23.8 / +14.5  +19.6 / +13.9
                                        / +7.9         / +7.9         / +7.7         / +7.3         / +7.7
cycles per event         <= 15,000      13,460         13,460         13,460         13,740         13,460
clk_core at SS, own      360; 270 for   310 to 331     310 to 331     228 to 250     275 to 299     327 to 346
check (ps)               1.2
static drop VDD / VSS    <= 3%          0.86 / 0.89%   0.86 / 0.89%   0.95 / 0.99%   0.61 / 0.64%   0.32 / 0.28%
power, workload at TT    1.4: <= 110 mW 187.7 mW       187.7 mW       205.0 mW       130.4 mW       78.9 mW
logic cells              70,000; 60,000 69,224         69,146         69,397         55,672         70,501
                         for 1.3
SLVT share               <= 32%         0%             0%             15.58%         0%             0%
coverage, lines /        >= 90%         98.96 / 98.68% 98.96 / 98.68% 98.96 / 98.68% 99.09 / 98.87% 99.10 / 98.88%
branches
mutants, all / control   >= 85 / 70%    29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
======================== ============== ============== ============== ============== ============== ==============

Power by part, from sign-off's power table (``make lp-power-split`` with
``POWER_RUN`` of each run): leakage at TT 2.84 mW for 1.0.1 and 1.1.1, 3.03
mW for 1.2.1, 1.78 mW for 1.3.1 and 2.85 mW for 1.4.1. Clock insertion from
the timing views is in the integration notes.

Worst paths of each mode and corner (``make worst-paths``), func at SS and
FF:

=========== ===================================================== ==========
level       func SS setup path                                    slack
=========== ===================================================== ==========
1.0.1       lane 4 ``stage_addr_q[3]`` to acc bank 4 ``wdata_in`` +47.2 ps
1.1.1       the same                                              +47.2 ps
1.2.1       ``seg_ready`` to ``u_gather.out_credit_q[4]``         +40.4 ps
1.3.1       lane 0 ``forward_addr_q[3]`` to acc bank 0            +27.7 ps
1.4.1       ``u_mac_array.weight_q[2][5][2]`` to ``product_q``    +38.7 ps
=========== ===================================================== ==========

Hold at FF: 1.0.1 and 1.1.1 +7.9 ps (the compactor's ``edge_wr_data[42]``
into edge bank 1), 1.2.1 +7.7 ps and 1.3.1 +7.3 ps (scan links inside a
scatter lane), 1.4.1 +7.7 ps (``edge_wr_addr[29]`` into edge bank 3).
Shift setup is the handshake's crossing into ``u_csr.stage_q`` on every
level. Func setup at FF in 1.0.1 and 1.1.1 runs from
``u_core_reset_sync.rst_n_reg`` through the port gate to ``hit_ready``
(+283.7 and +283.3 ps).

Own checks
----------

Every own check of the five layouts passed: layout check (utilization,
keep-outs, pins in router order, scan rule, spares), scan shift 9 of 9,
reset from unknown 36 of 36, gather latency 5 cycles on every node bank
(60 of 60, 48 of 48 for 1.3.1), clock trees, SLVT share, views, and for
1.1.1 the spare list test, for 1.2.1 and 1.4.1 the LEF against 1.0's, and
for 1.4.1 every bench run's digest equal to 1.1.1's (12 of 12) and the
macro clock pins' slew (at most 44.0 / 33.8 / 28.8 ps at SS / TT / FF).

============ ========================== ========================== ===============
level        clk_core SS, skew (ps)     clk_core FF, skew (ps)     SLVT share
============ ========================== ========================== ===============
1.0.1        310.3 to 330.5, 20.2       183.3 to 203.6, 20.3       0%
1.1.1        310.4 to 330.5, 20.1       183.3 to 203.6, 20.3       0%
1.2.1        227.5 to 250.1, 22.6       155.7 to 176.4, 20.6       15.58%
1.3.1        275.2 to 299.3, 24.1       167.9 to 187.7, 19.8       0%
1.4.1        327.3 to 346.2, 18.9       188.4 to 207.0, 18.6       0%
============ ========================== ========================== ===============

Against the released levels
---------------------------

- Cycles. The workload's interval between trailers is that of 1.0 to 1.4
  (13,460 and 13,740 for 1.3.1). The dense bin pair takes 14,392 cycles
  from frame accept to trailer (14,391 before), the one-lane event 14,615
  (14,616 in r06) and the three-bin frame of 1.3.1 14,780 (14,781). The
  digests of the bench runs of 1.4.1 equal 1.1.1's. Against those of 1.1
  and 1.4 they differ in the cycle counts of six runs (reload 32,845
  against 32,852, dense 48,347 against 48,353, ahb_reset 16,162 against
  16,015, fabric_reset 7,908 against 7,906, backpressure 24,695 against
  25,561, resets_random 25,829 against 25,820) and in the words that
  resets_random sends (313 against 316). The block leaves each reset one
  edge later, which moves the bench's later transfers, and resets_random
  drops its events at other points.
- Power. 1.4.1 takes 78.9 mW on the workload against 74.1 mW for 1.4. By
  ``make lp-power-split``, its clock trees take 13.9 mW against 8.7 mW and
  its clock gates 2.2 mW against 1.4 mW, while the register clock pins
  take 5.6 mW against 6.7 mW; the macros' parts are unchanged. The tree
  builder built another tree on the changed netlist (1,329 tree cells).
  The cause was not traced further. 1.0.1 takes 187.7 mW (1.0 and 1.1:
  187.6), 1.2.1 205.0 mW (206.1) and 1.3.1 130.4 mW (133.0).
- Hold at FF is +7.3 to +7.9 ps on every level, against +5.2 ps for 1.4.

Not run
-------

No release run (``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout) was made of these levels, so neither the release bars nor a
byte-for-byte rebuild has been shown for them.
