r18: release 1.3, first synthesis of the four-bank derivative and its RTL freeze
================================================================================

The derivative is the copy of the 1.0 sources with the patches of ``eco/``
and ``bank4/`` (``make bank4-source``, sources of 3c44b1c). Its bench passed
every run before this synthesis: sign-off's lock, design and bench checks
3 of 3 (``make bank4-bench``), coverage 99.09% of lines and 98.87% of
branches, mutants 29 of 30 and 19 of 20 (``make bank4-mutants``). The two
survivors are the two of 1.0 and 1.1 (``s1_end``'s reset value in ingest,
the sorter's skid load in a stall), both shown earlier to change no
output.

Synthesis
---------

``make bank4-synth``, LVT alone at SS, as for 1.0:

=========================== ============== ==============
                            1.1            derivative
=========================== ============== ==============
logic cells                 70,802         56,390
flops                       21,443         15,662
clock gates                 1,880          1,228
macros                      21             13
cell area (um2)             11,733 (1.0)   9,076
worst path, layout estimate -49.0 ps       -21.7 ps
=========================== ============== ==============

Both worst estimated paths run from the core reset synchroniser to
``seg_valid``, as in every synthesis since r01; they meet after placement.
The worst register path of the estimate is now in the MAC array
(-18.4 ps, ``product_q`` to ``sum_a_q``). The planned size was 60,000
logic cells, and the size bar stays 1.06 times that (63,600).

The synthesis at first gave the 128 x 64 macros no derate: the
constraints named the 64 x 64 register file alone in the derate for
macros with only a typical view. They now name ``fakeregfile_*``, which
takes the same macros in 1.0, 1.1 and 1.2.

Cells by unit
-------------

``make bank4-unit-cells`` synthesizes both designs again keeping every
module (``scripts/unit_cells.py``; the totals equal the flat counts). The
slice multiplexers of the top level are counted apart.

=================== =================== =================== ===========
unit                1.1 cells (flops)   derivative          change
=================== =================== =================== ===========
scatter lanes       17,908 (9,680), 8   9,034 (4,976), 4    -8,874
edge builder        13,644 (3,046)      13,160 (2,880)      -484
ingest              8,964 (1,826)       8,652 (1,826)       -312
MAC array           8,462 (1,693)       8,109 (1,693)       -353
gather              6,086 (2,725)       4,240 (1,821)       -1,846
top level (slices)  5,781 (1)           4,052 (1)           -1,729
sorter              2,701 (295)         2,524 (288)         -177
registers           2,123 (652)         2,100 (652)         -23
output              1,276 (657)         1,274 (657)         -2
requantization      721 (122)           766 (122)           +45
dispatch            709 (388)           711 (388)           +2
sequencer           544 (214)           559 (214)           +15
bank wrappers       1,376 (0), 16       707 (0), 8          -669
other               507 (144)           502 (144)           -5
total               70,802 (21,443)     56,390 (15,662)     -14,412
=================== =================== =================== ===========

Four lanes fewer save 8,874 cells, four gather read stages and credit
counters 1,846. The edge builder loses its eight-wide candidate port
and pair logic but gains the next group's read-ahead buffer.

Event cycles
------------

Sign-off's bench on the derivative (``make bank4-bench``), and the same
bench on the 1.1 RTL (``make bank4-bench-on-1.1``, seed 1):

===================================== ======== ========== ========
run                                   1.1      derivative change
===================================== ======== ========== ========
workload (``event_cycles``)           13,460   13,740     +280
jet event, dense (``dense_cycles``)   14,391   14,453     +62
dense pair (lane-pair event)          14,608   14,640     +32
one-bank event (one-lane event)       14,613   14,646     +33
three-bin frame of DR-11              14,685   14,781     +96
===================================== ======== ========== ========

The workload falls inside the plan's 13,700 to 13,838. Its sort grew by
about 35 cycles and its edge build by about 250 (the plan took 200):
a source bin now waits 16 cycles for each 64-candidate window. The
three-bin frame comes to 14,781 cycles, 219 under the 15,000 limit and
31 over the review's estimate; its bench run prints its plan (3 source
bins, 12 windows, 192 fill and 1,024 compare cycles, all 256 sort pairs
in one bank) and fails unless the stored edge count (1,024) equals it.

Freeze
------

The derivative's RTL is frozen with this synthesis (the patches of
3c44b1c). The outline was then derived once from this netlist at 52%
starting utilization (implementation notes, Release 1.3) and is fixed in
``flow/bank4.tcl``.
