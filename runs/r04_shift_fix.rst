r04: crossing bounds from the registers, first sign-off of the layout
=====================================================================

With the crossing bounds of the shift constraints starting at the
registers (commit ed2ffbb), the flow was rebuilt from synthesis and the
sign-off command ran the logic, timing, layout, deck and project groups on
the routed block (``--only logic,timing,layout,decks,project``). The
function group ran separately once the bench built in Verilator (r05).

======================================= ============== ===============
figure                                  r03            r04
======================================= ============== ===============
setup WNS, func SS                      +35.9 ps       +34.7 ps
hold WNS, all modes, FF                 +7.8 ps        +8.2 ps
setup WNS, shift                        -2,410 ps      +506 ps (flow)
slack check                             fail           42 of 42 pass
power at TT, workload                   not run        181.7 mW
static drop VDD / VSS                   not run        3.44% / pass
======================================= ============== ===============

Every check that ran passed except the static drop on VDD::

    FAIL  ir           1 of 2 items passed, 3375 s
            fail drop/VDD: 3.4397 % (at most 3), 24.1 mV at gen_slice[4].u_acc_bank.u_macro (156.406, 108.96)

Binned over the core, the drop is 20 to 24 mV along the band at y = 75 to
100 um, the slice channels of the north row and the upper arms, and under
10 mV in the south band. There the macros cut the M5 and M6 straps, and
the channel cells are fed over long runs of rail. The fix halves the strap
pitch on every layer (M5 and M6 to 10.8 um, M7 to 21.6 um, M8 and M9 to
43.2 um), which costs a few percent of the tracks on M5 to M7 (r05).

Power is an estimate, because the macros have only typical views and the
activity comes from a run without delays.
