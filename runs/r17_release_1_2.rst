r17: release run of release 1.2, with 1.0 and 1.1
=================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean
checkout of 7278f34, with an empty build folder, in 166 minutes.
The run built release 1.0 from the frozen sources, 1.1 by its ECO on the
routed 1.0 database and 1.2, the 1.25 GHz grade, anew from the patched
copy, and then ran the sign-off command with the release bars on the
three configurations one after the other, and the own checks of the
three layouts.

======================= ============== =========================================================
configuration           verdict        checks
======================= ============== =========================================================
``nashik_gnn`` (1.0)    SIGNOFF PASS   30 passed; not applicable: frozen, antenna, levels,
                                       faults
``nashik_gnn_eco1``     SIGNOFF PASS   31 passed; not applicable: antenna, levels, faults
(1.1)
``nashik_gnn_1250``     SIGNOFF PASS   31 passed; not applicable: antenna, levels, faults
(1.2)
======================= ============== =========================================================

Each report has ``"release": true``, ``signoff/pending`` was empty, and the
record check compared every recorded figure with ``runs/signoff.csv``
(1.0 and 1.1 with r11 and r13, 1.2 with r16). Every own check of the
three layouts passed, among them for 1.2: the layout check, scan shift
through all eight chains, reset from unknown at 0.8 ns (36 of 36), gather
latency 5 for all eight banks, clk_core at 245.3 to 269.1 ps with 23.7 ps
of skew at SS and 169.1 to 185.9 ps with 16.7 ps at FF (bound 270 ps and
40 ps), SLVT 14.15%, the views, and the LEF comparison with 1.0. The
figures of the three configurations equal those of r14 (1.0 and 1.1) and
r16 (1.2).

Rebuilt byte for byte
---------------------

The release run's files equal those of the earlier runs byte for byte:

=================================================== ===============
files                                               equal to
=================================================== ===============
1.0: synthesized netlist, final DEF and netlist,    r14 (and r12)
spare list, LEF, four Liberty views, SPEF
1.1: patched synthesis, DEF, netlist, spare list,   r14 (and r13)
LEF, Liberty views, SPEF
1.2: synthesized netlist, placed and final DEF,     r16
final netlist, spare list, LEF, four Liberty views,
SPEF
=================================================== ===============

So the constraints' period variable, the flow's grade settings with 1.0's
defaults and the synthesis script's new options changed nothing for 1.0
and 1.1. The three GDS files differ from the earlier runs' only in the
time stamps of their library and structure records: compared record by
record with those fields left out, they are equal.
