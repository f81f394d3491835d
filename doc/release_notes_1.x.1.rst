Nashik-GNN releases 1.0.1 to 1.4.1
==================================

Releases 1.0.1, 1.1.1, 1.2.1, 1.3.1 and 1.4.1 of ``nashik_gnn`` are
releases 1.0 to 1.4 with the core reset mended, so that no skew of a reset
net can write the weight memory (design review, DR-20). Each keeps its
level's function, interface, cycle counts, outline, pins and pin order.
1.0.1, 1.2.1, 1.3.1 and 1.4.1 are laid out anew, and 1.1.1 is again the
metal-only ECO of 1.1 on the routed 1.0.1 database. They are commit
f0abca6 and the record runs of r31: the sign-off command gave **SIGNOFF
PASS** for all five configurations with ``signoff/pending`` empty, and every
own check of the five layouts passed. A release run from a clean checkout
with the sign-off command's release bars has not been made for them yet.

Releases 1.0 to 1.4 carry the fault: a core reset whose fall reaches the
weight memory port's registers a fraction of a cycle after WADDR and the
staging words, in the cycle that decodes a WSTAGE7 write, writes the last
word and seven zeros into row 0. Each should be replaced by its 1.x.1.

What changes
------------

- Each reset synchroniser feeds one more register of its clock, and every
  other register of the domain takes that register's output as its
  synchronous reset. The reset net then starts at a register and is timed
  like any path, so every register of a domain takes the reset at the same
  edge.
- The registers take the reset at the second edge after the pin falls and
  leave it at the third edge after the pin rises, each one edge later than
  in 1.0 to 1.4.
- The port gates (``hit_ready``, ``seg_valid``, ``ahb_hreadyout``,
  ``ahb_hresp``) still close when the pin falls, and now open with the
  registers, at the third edge.

What software and the chip see:

- A core reset that falls in the cycle that decodes a WSTAGE7 write, or in
  the next cycle, lets the commit write its whole row; one that falls
  earlier leaves the row unchanged. No other row changes. The access ends
  with ERROR either way, so software must write WADDR and the row's eight
  words again after such an error.
- A fabric reset that falls in the cycle of an address phase lets the slave
  take that access, which the core then finishes with its acknowledge
  discarded (interface specification, Where requests meet).
- ``hit_ready``, ``seg_valid`` and ``ahb_hreadyout`` rise one cycle later
  after a reset. The cycles of an event do not change. The bench's
  workload takes 13,460 cycles an event as before, and the dense bin pair
  14,392 from frame accept to trailer, one more than before.
- The LEF, the SDC files and the pin order are unchanged. The GDS, the
  netlists, the SPEF and the four Liberty views are new for every level.

Level by level:

- 1.1.1. Each of THRESHOLD's bits 0 to 6 takes an inverter and a NAND2
  from the spares, as in 1.1, now of the regions 3,0, 3,1, 2,0 and 2,1
  (1.1: 2,0, 3,0, 3,1 and 4,0): 14 spares, 28 nets changed, no cell
  added, removed, moved or resized.
- 1.2.1. Every clock gate is SLVT. In 1.2 the tree stage's sizing took
  688 of the 1,880 gates back to LVT, and with this RTL it took 1,404 of
  2,019, which brought gated registers over the grade's 270 ps insertion
  bound (r30).
- 1.3.1. Each bank's pin edge now has an M5 track on it or at most 4 nm
  outside it, so four banks moved by one to six sites inside the same
  outline (r30).
- 1.4.1. Every run of the bench gives 1.1.1's cycles and output words.

Targets
-------

======================== ============== ============== ============== ============== ============== ==============
target                   specification  1.0.1          1.1.1          1.2.1          1.3.1          1.4.1
======================== ============== ============== ============== ============== ============== ==============
sign-off                 SIGNOFF PASS   PASS           PASS           PASS           PASS           PASS
setup func SS / TT / FF  >= 0           +47.2 / +214.8 +47.2 / +214.8 +40.4 / +142.5 +27.7 / +192.4 +38.7 / +193.2
(ps)                                    / +297.2       / +297.2       / +190.3       / +259.4       / +261.8
setup shift SS (ps)      >= 0           +504.7         +504.7         +354.8         +537.3         +455.1
hold SS / TT / FF (ps)   >= 0           +24.0 / +14.7  +24.0 / +14.7  +25.3 / +14.4  +23.8 / +14.5  +19.6 / +13.9
                                        / +7.9         / +7.9         / +7.7         / +7.3         / +7.7
cycles per event         <= 15,000      13,460         13,460         13,460         13,740         13,460
clk_core at SS, own      360; 270 for   310 to 331     310 to 331     228 to 250     275 to 299     327 to 346
check (ps)               1.2
static drop VDD / VSS    <= 3%          0.86 / 0.89%   0.86 / 0.89%   0.95 / 0.99%   0.61 / 0.64%   0.32 / 0.28%
power, workload at TT    1.4: <= 110 mW 187.7 mW       187.7 mW       205.0 mW       130.4 mW       78.9 mW
logic cells              70,000; 60,000 69,224         69,146         69,397         55,672         70,501
                         for 1.3
SLVT share               <= 32%         0%             0%             15.58%         0%             0%
coverage, lines /        >= 90%         98.96 / 98.68% 98.96 / 98.68% 98.96 / 98.68% 99.09 / 98.87% 99.10 / 98.88%
branches
mutants, all / control   >= 85 / 70%    29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
frozen against 1.0.1     1.1: 0 cells   -              0 added,       ports, pins,   own outline    ports, pins,
                                                       removed,       pin order,                    pin order,
                                                       moved, resized outline: 0                    outline: 0
======================== ============== ============== ============== ============== ============== ==============

Figures of the record runs r31 and the own checks of their layouts. Power
and drop are estimates that rest on the macros' typical views and stated
power.

Sign-off's worst paths
----------------------

The worst setup path at SS in func (``make worst-paths``, r31) runs into an
accumulator bank's write data in 1.0.1 and 1.1.1 (lane 4's
``stage_addr_q[3]``, +47.2 ps) and 1.3.1 (lane 0's ``forward_addr_q[3]``,
+27.7 ps), from ``seg_ready`` to the gather's ``out_credit_q[4]`` in 1.2.1
(+40.4 ps), and inside the MAC array in 1.4.1 (+38.7 ps). The worst hold
at FF is a write into an edge bank in 1.0.1, 1.1.1 and 1.4.1 (+7.9 and
+7.7 ps) and a scan link inside a scatter lane in 1.2.1 and 1.3.1 (+7.7
and +7.3 ps). In 1.0.1 and 1.1.1 the worst func setup at FF runs from the
core reset copy through the port gate to ``hit_ready`` (+283.3 ps). Shift
setup is the handshake's crossing into the staging register on every
level.

Known weaknesses
----------------

Those of each level's release notes stand, and:

- The registered copy samples the synchroniser's output, which falls
  asynchronously with the pin. A copy that went metastable at that edge has
  the rest of the period, less its net's delay, to settle before the
  registers take it. Metastability is not simulated.
- The reset skew test delays the reset only inside the register file, by
  40 ps either way, at one phase between the clocks and one seed of the
  random start.
- The access that a core reset ends with ERROR may have written its row,
  and nothing tells software which; it must write the row again.
- No release run has rebuilt these levels from a clean checkout yet, and
  nothing shows that they rebuild byte for byte.

Rebuilding
----------

``make signoff`` rebuilds the five levels from a clean checkout and judges
them one after the other. ``make signoff-1.0``, ``make eco1-signoff``,
``make g1250-signoff``, ``make bank4-signoff`` and ``make lp-signoff``
judge one level each.
