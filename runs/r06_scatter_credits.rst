r06: 32 scatter credits a lane, layout rebuilt
==============================================

A throughput check added to the dense run after the RTL freeze builds a
512-hit event whose 1,024 edges all join node bank 4. Every edge then
sends two messages to one scatter lane. With 8 credits a lane against a
round trip of about 18 cycles from issue to the lane's pop, issue waited
on credits 3,828 times::

    one-lane event: 22265 core cycles
    ERROR [one-lane event] one-lane event took 22265 cycles, limit 15000

The requirement is 15,000 cycles for a full sector event, stalls included,
so this was a design miss. The scatter queues grew to 32 messages (commit
c37f05e), which covers the round trip at one message a
cycle. The event now takes 14,616 cycles, and the sustained workload
13,460. The layout was rebuilt from synthesis.

======================================= ============== ===============
figure                                  r05            r06
======================================= ============== ===============
logic cells (synthesis)                 57,323         69,755
flops                                   14,851         21,443
core (um)                               249.6 x 125.0  267.0 x 133.7
utilization start / placed / routed     51.9 / 57 / 60 51.9 / 58.0 / 62.7
setup WNS func SS, flow                 +38.2 ps       +29.0 ps
hold WNS FF, flow                       +8.5 ps        +7.0 ps
shift setup WNS SS, flow                +506 ps        +487 ps
router violations                       0              0
clk_core skew / latency SS              16.9 / 268 ps  19.7 / 330 ps
SLVT share                              0%             0%
======================================= ============== ===============

The project's own checks passed on the routed layout (``make
own-checks``): the layout check (pins in router order, orientations,
chains, layers), the scan shift through all eight chains (3,048 or 3,049
core flops a chain, 102 fabric flops), the reset-from-unknown run, the
gather latency (5 cycles for every bank at 32, 36 and 40), the clock trees
and the SLVT share. The twelve bench runs pass in Verilator.

Not run on this layout in this session: the whole sign-off run. The
sign-off groups for size, placement and timing were started on it; the
static drop, DRC, LVS, gate-level runs, mutants and power were last run
on the r05 layout. The size stays under the specification's bar of 75,000
synthesized cells, but with less room than before.
