r26: release 1.4, first whole sign-off with the macros gated
=============================================================

The layout of r25's netlist, routed and through the ECO stage and views
(``make lp``, 7 minutes), then ``signoff run signoff/nashik_gnn_lp.toml
-j 8`` (50 minutes), without ``--record``. Only the macro clocks were gated
in this netlist; the logic was 1.1's.

Result: 30 checks passed, record failed because the level had no row yet,
and antenna, levels and faults were not applicable. No design class
failed. The routing stage had met setup by +36.7 ps on the router's
extraction.

=============================== =============== ===============
figure                          1.1 (r22)       1.4, r26
=============================== =============== ===============
setup, func SS / TT / FF        +34.2 / +191.4  +44.3 / +175.4
                                / +262.8 ps     / +244.6 ps
setup, shift SS                 +465.1 ps       +536.1 ps
hold, SS / TT / FF              +19.3 / +12.0   +25.5 / +15.1
                                / +7.9 ps       / +6.6 ps
clock slew at TT (registers)    37.3 ps         40.8 ps
port skew, clk_core SS          11.1 ps         4.5 ps
static drop VDD / VSS           0.86 / 0.89%    0.40 / 0.34%
power, workload at TT           187.6 mW        81.0 mW
logic cells                     70,802          70,056
=============================== =============== ===============

The macro clock pins, read by the own clock check on the routed layout,
had at most 43.0 ps of slew at SS, 32.4 ps at TT and 27.2 ps at FF
(DR-16: 60 ps), and led the registers' mean by 13.5 to 28.4 ps at TT. The
accumulator banks' shared nets, two pins on one ICGx8DC, are the slowest
(29 to 32 ps at TT); the single pins read 22 to 24 ps.

Power by part
-------------

``scripts/power_split.py`` on this run, against 1.1 (r23) and the plan's
estimate of about 89 mW:

================================ ========== ========== =====================
part                             1.1 (mW)   r26 (mW)   plan
================================ ========== ========== =====================
stated macro power               36.000     36.000     36.0
macro clock pins                 111.983    10.334     about 13
other macro pins                 0.152      0.152
register clock pins (estimate)   11.769     11.771
registers otherwise              2.692      2.727
clock trees                      14.734     10.735
clock gates                      2.181      1.349      under 1 for the new 29
combinational logic              5.225      5.113
leakage                          2.839      2.832
total                            187.575    81.013     about 89
================================ ========== ========== =====================

The macros' clock pins fell by 101.6 mW, to the duty of their enables:
an edge bank's clock toggles on 8.7% of cycles, a node bank's rclk on 11%
and its wclk on 2.2%, an accumulator bank's shared net on 11.8% to 12.8%,
and the weight memory's on 0.2%. The plan had assumed 13% and 16% for the
node and accumulator banks. The trees lost 4.0 mW of wire to the macro
pins, which now hang on short nets behind their gates, and the 1,880
register gates took 0.8 mW less, a difference of placement. The block is
29 mW under the goal of 110 mW and 8 mW under the estimate.

The largest part left on the clock is the registers that synthesis left
ungated: 8,266 flops in 245 groups take 11.1 mW of clock-pin power and
most of the trees' 10.7 mW. The table lists the groups by clock-pin power
(clock duty 1.0 means every cycle; data is the D pin's toggles a cycle):

=============================================== ====== ======== ====== ======
register group                                  flops  clock mW clock  data
=============================================== ====== ======== ====== ======
``u_ingest.table_entry``                        1,600  2.153    1.00   0.0008
scatter lanes' ``forward_data_q``               512    0.689    1.00   0.024
``u_mac_array.product_q``                       512    0.682    1.00   0.380
``u_gather.node_bank_q``                        488    0.642    1.00   0.024
``u_gather.node_transfer_q``                    488    0.642    1.00   0.024
``u_gather.acc_bank_q``                         448    0.610    1.00   0.011
``u_gather.aggregate_transfer_q``               256    0.342    1.00   0.019
``u_mac_array.weight_q``                        256    0.336    1.00   0.470
``u_csr.stage_q``                               224    0.314    1.00   0.0003
scatter lanes' ``stage_message_q``              224    0.297    1.00   0.035
=============================================== ====== ======== ====== ======

The bin table, the gather's bank stages and the scatter lanes' stages and
forward registers are idle on more than 97% of cycles and have no enable
in the RTL, so synthesis had nothing to gate. The MAC array's registers
change on 38% to 47% of cycles and stay as they are. ``u_csr.stage_q``
takes the crossing from the fabric clock under a bounded exception, and
synthesis keeps the multiplexer of an enable on such a path. r27 gives
the idle groups their enables.
