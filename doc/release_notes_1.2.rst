Nashik-GNN release 1.2
======================

Release 1.2 of ``nashik_gnn`` is the 1.25 GHz grade of release 1.1: the
same function, built anew with clk_core at 0.8 ns in the outline, pins
and pin order of 1.0. It is commit 7278f34 and its release run, r17:
``make signoff`` from a clean checkout with an empty build folder, with
the sign-off command's release bars (``--release``). The run rebuilt
release 1.0, 1.1 and the grade and judged the three configurations one
after the other. All three gave **SIGNOFF PASS** with nothing in
``signoff/pending``, and every own check of the three layouts passed. The
1.2 hand-off views come from that run's grade database, which equals that
of the grade's record run, r16, byte for byte, as the 1.0 and 1.1
databases equal r14's.

What changes
------------

Nothing in function: the RTL, bench and model are those of release 1.1
(``rtl/`` with the patches of ``eco/``), and the bench runs at 0.8 ns with
the same twelve runs and the same cycle counts. The implementation is new:
synthesis with LVT and SLVT cells at 0.8 ns, a new placement with setup
repair, faster clock trees (SLVT buffers of x12 and up on M6 and M7, SLVT
clock gates), new routing and new masks. The outline, the pins and their
order, the macros' places and orientations, the power grid and the spare
scheme are those of 1.0. The sign-off configuration
``signoff/nashik_gnn_1250.toml`` holds 1.0's ports, pins, pin order and
outline in a frozen table, with the routed 1.0 database as its start.

The grade's settings are its own files (``constraints/func_1250.sdc``,
``constraints/shift_1250.sdc``, ``flow/grade_1250.tcl`` and
``flow/grade_1250.mk``). The 1.0 constraints and flow gained only
settings whose defaults are 1.0's, and rebuild 1.0 and 1.1 byte for byte.

Targets
-------

=============================== ================= ============================ ============================
target                          specification     1.1 (r14)                    1.2 (r16)
=============================== ================= ============================ ============================
clk_core period                 0.8 ns (1.2)      0.8888 ns                    0.8 ns
sign-off, every mode and corner SIGNOFF PASS      SIGNOFF PASS                 SIGNOFF PASS
frozen: ports, pins, pin order, unchanged         n/a (1.1 freezes all         0 changes each
outline against 1.0                               placement)
setup, func, SS / TT / FF       >= 0              +34.2 / +191.4 / +262.8 ps   +34.2 / +148.4 / +199.4 ps
setup, shift, SS / TT / FF      >= 0              +465.1 / +591.3 / +656.5 ps  +436.1 / +544.1 / +602.4 ps
hold, SS / TT / FF, both modes  >= 0              +19.3 / +12.0 / +7.9 ps      +25.1 / +15.2 / +7.8 ps
SLVT share                      <= 32% of cells   0%                           14.15% (11,491 of 81,202)
clk_core insertion at SS, own   270 ps (1.2),     336 to 356 ps                245.3 to 269.1 ps
check                           360 ps (1.0)
clk_core skew at SS / FF, own   <= 40 ps          20.3 / 18.3 ps               23.7 / 16.7 ps
cycles per 512-hit event        <= 15,000         13,460                       13,460
gather latency, every bank      5 cycles          5 for all 8 banks            5 for all 8 banks
static IR drop                  <= 3% per rail    0.86% VDD, 0.89% VSS         0.95% VDD, 0.99% VSS
power, workload at TT           none              187.6 mW (estimate)          206.1 mW (estimate)
leakage at TT                   none              2.8 mW                       3.0 mW
logic cells                     70,000 planned    70,802 (patched synthesis)   70,199
die area                        37,400 to 37,440  37,438 um2                   37,438 um2
                                um2
router violations, DRC, LVS     none              0, 0, pass                   0, 0, pass
coverage, lines and branches    >= 90%            98.95%, 98.68%               98.95%, 98.68%
mutants caught, all / control   >= 85% / >= 70%   29 of 30, 19 of 20           29 of 30, 19 of 20
=============================== ================= ============================ ============================

The 1.1 column's insertion and skew are those of its tree, which is 1.0's.
runs/r15 and runs/r16 give the worst path of each unit at the first
placement and at the end, the ports in each mode and corner, and the
three trees that were tried.

Hand-off package
----------------

``make g1250-views`` builds the 1.2 package into ``build/g1250/views/``,
with the same content and checks as for 1.0: GDS, LEF, netlists, SPEF,
func and shift SDC at 0.8 ns, four Liberty views, the pin order and the
spare list (689 spares, all free). The LEF's outline and pins equal 1.0's;
its obstructions add the SLVTN and SLVTP implant layers over the die. The
LEF and Liberty views are committed in ``views/g1250/``. The integration
notes say what 1.2 changes for the chip.

Known weaknesses
----------------

Those of release 1.0 stand (release notes 1.0, Known weaknesses), and:

- The insertion delay of clk_core at SS is 269.1 ps against the grade's
  own bound of 270 ps: 0.9 ps of margin (1.0: 4 ps against 360 ps). The
  bound keeps 1.0's allowance of 128.8 ps for a register, which is not
  measured here.
- Power, drop and the macros' paths remain estimates. Of the grade's
  167.4 mW of macro power, 40.1 mW is the specification's stated figures
  scaled with the clock and 124.4 mW the energy that the kit's views
  charge on every edge of a macro clock pin (r23, which corrects the
  earlier wording).
- DRC ran on 79 of the die's 392 windows; the router's own check of the
  whole die found no violation.
- The rtl check rests 723 of 67,181 compare points on random runs.
- Two mutants survive, as in 1.1, both in the patched RTL's ingest and
  sorter and both shown in the verification notes to change no output.

Rebuilding
----------

``make signoff`` rebuilds the three releases from a clean checkout of the
release commit and judges them one after the other (166
minutes at ``SIGNOFF_CORES=8``). ``make g1250-signoff`` builds and judges
the grade alone; it needs the patched copy of 1.1's sources, which it
makes itself.
