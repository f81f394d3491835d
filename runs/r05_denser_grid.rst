r05: denser power grid, whole sign-off run from a clean checkout
================================================================

The grid's strap pitch was halved on every layer (commit f504d32), and
``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
7cc64ae: synthesis, the whole layout flow, every sign-off check in both
modes at every corner, and the project's own checks. The RTL was that of
commit 66c9021.

======================================= ============== ===============
figure                                  r04            r05
======================================= ============== ===============
static drop VDD / VSS (TT, workload)    3.44% / pass   0.86% / 0.91%
worst drop                              24.1 mV        6.0 mV / 6.4 mV
VDD pin shapes on M9                    11             23
slack check (both modes, SS and FF)     42 of 42       42 of 42
setup WNS func SS, flow                 +30.2 ps       +38.2 ps
hold WNS FF, flow                       +8.6 ps        +8.5 ps
======================================= ============== ===============

Every check of the logic, timing, layout and deck groups passed, ``ir``
included. The bench check failed in one run::

    FAIL  bench        15 of 16 items passed, 2464 s
            fail run/test=dense: BENCH FAIL

The cause was the testbench, not the design: the commit carried an
unfinished draft of a new throughput check in the dense run, which was
being written at the time. The finished check (commit 300d58e)
passes on this RTL. Because the bench failed, the checks that repeat it
(gate-level runs, mutants) and the goal on ``bench_event_cycles`` did not
give a verdict on this run, and runs/signoff.csv was not renewed from it.

The finished check then found a real miss (r06), so the layout of this run
is not the final one.
