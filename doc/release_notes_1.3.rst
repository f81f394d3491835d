Nashik-GNN release 1.3
======================

Release 1.3 of ``nashik_gnn`` is a derivative of release 1.1 that holds
the node states and accumulators in four banks of the 128 x 64 register
file instead of eight of 64 x 64. It has the function and interface of
1.1, 13 macros instead of 21, and an outline of its own, 22% smaller. It
is commit 257665a and its release run, r22: ``make signoff``
from a clean checkout with an empty build folder and the sign-off
command's release bars (``--release``). The run rebuilt releases 1.0, 1.1
and 1.2 and the derivative and judged the four configurations one after
the other. All four gave **SIGNOFF PASS** with nothing in
``signoff/pending``, and every own check of the four layouts passed.
Releases 1.0, 1.1 and 1.2 came out byte for byte as in r17, and the
derivative as in its record run, r21, from which its hand-off views
come.

What changes
------------

The RTL is the copy of the frozen sources with the 1.1 patch and the
four-bank patch of ``bank4/`` (specification, section Release 1.3). Node
n lives in node bank n mod 4 at address n/4 and kept hit k in accumulator
bank k mod 4 at address k/4. There are four scatter lanes of 32 messages,
the edge builder fills its candidate buffer four a cycle, and the gather
keeps its five cycles for every bank. The bench is 1.1's with a patch of
its own, which maps the one-bank and lane-pair frames to four banks with
their intent checked, adds the three-bin one-bank frame of DR-11
(``+test=dense,three_bin``) and the 128 x 64 model.

The layout is new: an outline from the frozen netlist at 51.9%, four bank
slices as a U (one on each arm, two along the north edge), bank pin edges
on M5 tracks, 1.0's grid, trees, margins, scan and spare scheme, LVT
alone. The flow gained settings whose defaults are 1.0's (bank master and
count, pin-edge tracks), and releases 1.0, 1.1 and 1.2 rebuild byte for
byte.

Targets
-------

=============================== ================= ============================ ============================
target                          specification     1.1 (r14)                    1.3 (r21)
=============================== ================= ============================ ============================
sign-off, every mode and corner SIGNOFF PASS      SIGNOFF PASS                 SIGNOFF PASS
setup, func, SS / TT / FF       >= 0              +34.2 / +191.4 / +262.8 ps   +39.3 / +182.9 / +254.0 ps
setup, shift, SS / TT / FF      >= 0              +465.1 / +591.3 / +656.5 ps  +466.5 / +596.4 / +666.7 ps
hold, SS / TT / FF, both modes  >= 0              +19.3 / +12.0 / +7.9 ps      +24.6 / +14.3 / +6.7 ps
cycles per 512-hit event        <= 15,000         13,460                       13,740
jet (dense), lane-pair,         none              14,391, 14,608, 14,613       14,453, 14,640, 14,646
one-bank events
three-bin frame of DR-11        none              14,685                       14,781
gather latency, every bank      5 cycles          5 for all 8 banks            5 for all 4 banks
clk_core insertion at SS, own   360 ps            336 to 356 ps                316 to 341 ps
check
clk_core skew SS / TT / FF      <= 40 ps          20.3 / - / 18.3 ps           25.5 / 24.3 / 24.3 ps
macros                          21; 13 for 1.3    21                           13
die area                        <= 33,000 um2     37,438 um2                   29,227 um2
                                (1.3)
south-edge pin pitch            none              0.656 um                     0.500 um
starting, routed utilization    52% at freeze     51.9%, 62.7%                 51.9%, 62.5%
static IR drop                  <= 3% per rail    0.86% VDD, 0.89% VSS         0.61% VDD, 0.64% VSS
power, workload at TT           none              187.6 mW (estimate)          133.0 mW (estimate)
leakage at TT                   none              2.8 mW                       1.8 mW
logic cells                     60,000 planned    70,802 (patched synthesis)   56,390
                                (1.3)
SLVT share                      <= 32% of cells   0%                           0%
router violations, DRC, LVS     none              0, 0, pass                   0, 0, pass
coverage, lines and branches    >= 90%            98.95%, 98.68%               99.09%, 98.87%
mutants caught, all / control   >= 85% / >= 70%   29 of 30, 19 of 20           29 of 30, 19 of 20
=============================== ================= ============================ ============================

The dense, lane-pair, one-bank and three-bin rows time one frame from frame
accept to trailer on an idle engine, so they have no target. The limit of
15,000 cycles binds the interval between the trailers of back-to-back
events, which the workload row gives.

The cycle figures against 1.1 run the derivative's bench on both RTLs
(r18). runs/r18 to r21 give the cells and flops of each unit, the worst
path of each unit at the first placement, the region densities, the
first route's pin-edge faults and their cure, and sign-off's worst path
of each mode and corner.

Hand-off package
----------------

``make bank4-views`` builds the 1.3 package into ``build/bank4/views/``,
with the content and checks of 1.0's: GDS, LEF, netlists, SPEF, func and
shift SDC, four Liberty views, the pin order and the spare list (559
spares in 43 regions, all free). The LEF and Liberty views are committed
in ``views/bank4/``. The integration notes say what 1.3 changes for the
chip: a new outline and pin places in the same order, 13 macros, shorter
clock insertion, power and drop.

Known weaknesses
----------------

Those of release 1.0 stand (release notes 1.0, Known weaknesses), and:

- The own insertion bound stays 360 ps as the latency the chip balances.
  Measured, the delay behind the output registers is 300.4 ps at SS
  (clock-to-output and wire of ``u_output.trigger_q[5]`` and the 25 ps
  uncertainty), so a chip that does not balance the block's insertion
  would need the tree under 188.4 ps; the tree reaches 341.1 ps. The same
  holds for 1.0 and 1.2 (implementation notes, Tree bounds measured).
- Hold at FF is +6.7 ps, 1.2 ps less than 1.1's; the chip may take that
  much of the block's hold before it repairs inside it.
- The power figure's macro part falls with the macro count because the
  kit's views charge every edge of a macro clock pin the same energy,
  enabled or not and whatever the macro's size (r23, which corrects the
  earlier wording); the specification claims no SRAM power saving, and the
  drop analysis takes the stated 3.0 mW a macro.
- The three-bin frame splits its sources 84/88/84; an 85/85/86 split
  would cost about 32 cycles more and is not run.
- The derivative's sign-off configuration freezes nothing against 1.0:
  its check cannot read 1.0's database with the derivative's macros. The
  own layout check holds the pin order.
- DRC ran on a sample of the die's windows; the router's own check of the
  whole die found no violation. LVS traces metal to pins without device
  extraction. Power, drop and the macros' paths remain estimates.
- Two mutants survive, those of 1.0 and 1.1, both shown to change no
  output.

Rebuilding
----------

``make signoff`` rebuilds the four releases from a clean checkout of the
release commit and judges them one after the other (194 minutes at
``SIGNOFF_CORES=8``). ``make bank4-signoff`` builds and judges the
derivative alone; it makes the patched copy itself.
