r02: first floorplan and placement
==================================

The MACS = 32 netlist of r01 went through floorplan, scan swap, power
grid and placement (``make place``), in about 40 s in all on 8 threads.
The core was sized from the synthesized area: (9,394 + 6,802) um2 over
0.52 gives 249.59 x 125.01 um, aspect 2.0, die 253.91 x 129.33 um.

==================================== ===============================
figure                               value
==================================== ===============================
utilization, netlist / placed        51.9% / 57.1%
worst setup slack, SS, ideal clocks  +1.74 ps (``u_edge_builder.scan_index[2]``)
TNS                                  0
accumulate loop slack                +43.35 ps
slice channel density (DR-8)         57.1% to 62.0%
edge-bank pair channels              55.3%, 56.5%
scan chains                          7 x 2,123 or 2,124 core flops, 102 fabric flops
clock gates on scan_en               917
worst tap distance                   25 um (limit 30)
macro legality                       21 fixed, on grid, no overlap or halo breach
==================================== ===============================

The U of bank slices, the south band and the pin groups came out as the
plan draws them. Two departures were made and kept: the upper slices of
both arms sit level with the north row (arms at about y = 58 to 121 um),
and the pin groups are spread over their zones in proportion to their
pin counts. The placed-block layout check (``make check-layout``) passed,
and failed as it should on a DEF with two segment pins swapped and on a
chain that ends on a synchroniser's first stage.

Not checked at this stage: hold, the shift mode (the placement stage
reads only the func constraints), and the static drop. A rough drop
estimate of our own read 3.1% (VDD) and 3.3% (VSS) from the macros'
Liberty power of 115 mW, well above the 36 mW that the specification
gives for the macros, so the sign-off figure is expected lower.
