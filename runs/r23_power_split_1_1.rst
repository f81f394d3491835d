r23: release 1.4, power of release 1.1 by part and the duty of every macro port
================================================================================

Before any change for release 1.4 we split the power of release 1.1 on the
workload at TT. The figures come from ``scripts/power_split.py`` on the
power check of release run r22 (``build/signoff/nashik_gnn_eco1``: its
instance table ``power/instances.tsv``, the workload's activity
``activity/activity.tcl`` and the macro views that the check used),
with the routed 1.1 netlist for the clock network. The script reproduces
sign-off's power figure to 0.0001 mW and fails otherwise
(``tests/power/power_split.sh`` shows it failing on a cut table row, a
missing clock-pin activity, a garbled activity line, a missing activity
file and a changed total).

Power by part
-------------

================================ ========= ======== =========================================
part                             mW        share    how it is counted
================================ ========= ======== =========================================
stated macro power               36.000    19.2%    specification's estimates, per instance
macro clock pins                 111.983   59.7%    toggle rate x 1.345 pJ per edge
other macro pins                 0.152     0.1%     rest of the macros' internal and switching
register clock pins              11.769    6.3%     clock-pin energy of the flops (estimate)
registers otherwise              2.692     1.4%     their data pins and output nets
clock trees                      14.734    7.9%     798 buffers and inverters, with their wires
clock gates                      2.181     1.2%     1,880 gates
combinational logic              5.225     2.8%     the rest, hold buffers included
leakage                          2.839     1.5%     2.707 mW of it the macros' views
total                            187.575            sign-off's power_mw 187.575
================================ ========= ======== =========================================

The macros' clock pins take 60% of the block. The kit's views charge
1.345 pJ on every rise and every fall of a macro clock pin, enabled or
not, which is 6.05 mW for a register file with rclk and wclk and 3.03 mW
for a single-port macro at 1.125 GHz. The stated part (16 x 1.5 + 4 x 2 +
4 mW) is the specification's figure, added per instance by sign-off. The
macros' data, address and enable pins take only 0.15 mW. The about 3 mW
that the plan gave them is the macros' leakage (128.9 uW in every macro
view), which the plan's 2.8 mW of logic leakage counted a second time: the
standard cells leak 0.13 mW. The logic's dynamic power is 36.6 mW.

Register clock pins are an estimate: the TT Liberty's clock-pin energy at
a 20 ps slew, its states weighted by each flop's pin probabilities, times
the clock pin's toggle rate. On the 709 flops whose only toggling pin is
the clock it gives 0.998 of sign-off's figure; at 40 ps it would be 2.9%
higher. A net's switching power is booked to its driver, so the clock
trees carry the flops' clock-pin capacitance (10.5 mW).

Duty of the macro ports
-----------------------

The duty is the fraction of the power window's cycles with the port
enabled (the enables change on clock edges). Every macro clock pin
toggles on every cycle in 1.1.

==================== ===================== ============= ============================
kind                 read or ce            write         clock pins
==================== ===================== ============= ============================
node banks           11.1% (10.6 to 11.3)  2.2%          rclk and wclk, every cycle
accumulator banks    7.4% (7.0 to 7.6)     7.4%          rclk and wclk, every cycle
edge banks           8.7% (ce_in)          1.7%          every cycle
weight memory        0.20% (ce_in)         0.04%         every cycle
==================== ===================== ============= ============================

Static probabilities give only bounds on the union of an accumulator
bank's read and write enables, 7.4% to 14.8%. Its read and write enables
have equal probabilities and toggle rates, and the node pass reads and
clears a word on one edge, so the union is near the upper bound.

Against the plan, node reads are 11% rather than 13%, accumulator reads
and writes 7.4% each rather than 8%, and edge reads 8.7% rather than 10%;
the weight memory's 0.2% is as DR-19 corrected it. At these duties the
gated macro clock pins would take about 8 to 11 mW against the plan's 13,
which is our arithmetic and not a measured figure.

Correction to the earlier notes (RV-8)
--------------------------------------

The implementation and integration notes and the record of release 1.2
called the macros' 150.8 mW (1.1) and 167.4 mW (1.2) their stated power.
Only 36.0 mW of 1.1's is; the rest is the kit's views charging every
clock edge. For 1.2, sign-off scales the stated figures with the clock, to
40.1 mW (its power_mw less internal, switching and leakage power in r22),
and the macros' clock pins take 124.4 mW of the 167.4 mW. The earlier run
records keep what they said.
