r01: first synthesis and the choice of MACS
===========================================

The whole RTL (commit 66c9021) was synthesized with the project's
synthesis script at each legal array size, LVT cells at SS, clock gates
inferred. Logic cells are counted as sign-off's size check counts them,
buffers and ties aside (``scripts/count_cells.py``; the figure equalled
sign-off's ``logic_cells`` on the MACS = 32 netlist).

===== =========== ====== =========== ===================================
MACS  logic cells flops  clock gates worst path, layout estimate (ps)
===== =========== ====== =========== ===================================
32    57,323      14,851 920         -36.9, reset gate into hit_ready
36    61,828      15,206 929         -22.7, same path
40    62,196      15,312 929         -17.8, same path
===== =========== ====== =========== ===================================

Every size is above the estimate of 50,000 logic cells, so 32 comes
nearest and is kept. The plan's table of 47,700 cells was short mainly in
the front end: the bin table costs about 45 cells an entry (increment,
prefix shift, clear), the edge compactor holds two data-copy stages
(about 680 flops), and the candidate range compares add 256 comparators.
The specification's size section now carries the measured figure.

The worst synthesized path is the gating of ``hit_ready`` and
``seg_valid`` by the core reset synchroniser's output. The synthesis
estimate has no placement; after placement and repair this path met
timing (r02), so the RTL was left as it is.

Each synthesis took about 30 s on 4 threads.
