r14: release 1.1, the release run of both configurations
========================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` ran from a clean
checkout of 0137457 with an empty build folder, in 126 minutes (about
50 of them in each sign-off run). It
rebuilt release 1.0 from the frozen sources, then release 1.1 by the ECO
on the routed 1.0 database, ran the sign-off command with the release
bars on ``nashik_gnn`` and then on ``nashik_gnn_eco1``, and then the own
checks of both layouts. The commit holds r13's record of the ECO
configuration and r11's of 1.0, and ``signoff/pending`` is empty.

The verdicts::

    PASS  frozen       7 of 7 items passed, 471 s
    PASS  slack        42 of 42 items passed, 958 s
    PASS  drc          3 of 3 items passed, 2642 s
    PASS  mutants      2 of 2 items passed, 2807 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nashik_gnn_eco1: 31 passed; not applicable: antenna, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nashik_gnn: 30 passed; not applicable: frozen, antenna, levels, faults

Both report.json files say ``"release": true`` with no check left unrun.
Every own check passed, on both layouts: the layout check (with the
marked spare list on 1.1), the spare list's own test, the scan shift
through all eight chains, reset from unknown with four seeds (the patched
RTL for 1.1), the gather latency of all eight banks at MACS = 32, 36 and
40, the clock trees, the SLVT share and the view check.

Repeatability
-------------

The 1.0 synthesized netlist, final DEF and netlist and LEF are byte for
byte those of r12, so the frozen sources still give release 1.0. The 1.1
synthesized netlist, DEF, netlist, spare list, LEF, Liberty views and SPEF
are byte for byte those of r13, so the ECO repeats at its pinned eight
threads. Every sign-off figure of both configurations equals r12's and
r13's, apart from the rtl check's simulation time.

Figures
-------

=============================== ============================ ============================
figure                          1.0                          1.1
=============================== ============================ ============================
verdict                         SIGNOFF PASS, release        SIGNOFF PASS, release
setup func, SS / TT / FF        +34.2 / +192.1 / +262.8 ps   +34.2 / +191.4 / +262.8 ps
setup shift, SS / TT / FF       +465.1 / +591.3 / +656.5 ps  +465.1 / +591.3 / +656.5 ps
hold func and shift, SS/TT/FF   +19.3 / +12.0 / +7.9 ps      +19.3 / +12.0 / +7.9 ps
frozen: cells added, removed,   n/a                          0, 0, 0, 0; 29 nets rerouted
resized, moved
static drop VDD / VSS           0.86% / 0.89%, estimate      0.86% / 0.89%, estimate
power, workload at TT           187.6 mW, estimate           187.6 mW, estimate
router violations, DRC, LVS     0, 0, 7 of 7                 0, 0, 7 of 7
coverage, lines / branches      98.95% / 98.68%              98.95% / 98.68%
mutants, all / control          29 of 30, 19 of 20           29 of 30, 19 of 20
event cycles, dense cycles      13,460, 14,391               13,460, 14,391
=============================== ============================ ============================

What the passes leave out
-------------------------

Those of r12 stand for both layouts: DRC judged 79 of the die's 392
windows in each configuration, the rtl check rests 722 (1.0) and 724
(1.1) of 67,181 compare points on 20,000 random cycles, LVS traces metal to pins without devices, and power, drop
and macro paths are estimates. For 1.1, whether the drawn DRC windows
hold the ECO's wires is not known. The router's own check of the whole
die found no violation.
