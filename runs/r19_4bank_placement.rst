r19: release 1.3, floorplan, first placement and first route of the derivative
==============================================================================

The frozen netlist of r18 on the designed floorplan (``make bank4-place``,
then ``make bank4``), with scan flops, clock gates, derates and
uncertainty in. Worst paths come from ``make bank4-path-groups
STAGE=4_place`` (estimated wires, ideal clocks, func at SS) and the
densities from ``make bank4-regions`` (``scripts/region_density.py``);
the 1.0 column is the same scripts on 1.0's placement.

Floorplan
---------

================================ ==================== ====================
                                 1.0                  derivative
================================ ==================== ====================
die (um)                         271.35 x 137.97      239.49 x 122.04
die area (um2)                   37,438               29,227 (goal 33,000)
core (um)                        267.03 x 133.65      235.17 x 117.72
cells and macros at the start    51.9%                51.9%
south-edge pins, pitch           204, 0.656 um        204, 0.500 um
================================ ==================== ====================

The die is 21.9% smaller than 1.0's. The slices form the planned U: slice
0 on the west arm above the weight memory, slices 1 and 2 along the north
edge, slice 3 on the east arm, the arms standing on the south band.

Placement
---------

================ ============== ============== =========================================
group            derivative     1.0            worst endpoint (derivative)
================ ============== ============== =========================================
MAC array        +13.1 ps       +18.4 ps       ``u_mac_array.product_q[0][0][14]``
requantization   +51.2 ps       +46.4 ps       ``u_requant.biased_q[3][21]``
accumulate loop  +59.0 ps       +71.0 ps       acc bank 3 ``wdata_in[32]``
gather           +35.2 ps       +27.5 ps       ``u_gather.out_credit_q[4]``
scatter          +132.1 ps      +144.1 ps      lane 2 ``forward_data_q[32]``
edge builder     +8.1 ps        +42.7 ps       ``u_edge_builder.u_compactor.hold_mask[32]``
input ports      +47.8 ps       +27.5 ps       ``u_gather.out_credit_q[4]``
output ports     +83.0 ps       +93.2 ps       ``seg_valid``
================ ============== ============== =========================================

TNS was 0 and the shortest clk_core period 880.7 ps. The placement before
the macro move below (banks up to 0.22 um further west) had read -3.2 ps on
the MAC array, TNS -3.2 ps; both are within the placer's noise. No group is more than
5% of the period short, so the RTL stays as frozen. The edge builder's
compare path (chunk index to the compactor's hold mask), which the
synthesis estimate had already named the tightest internal path, is now
the worst group; it met after the tree and routing (below). Placement gave
60,264 cells and 10,688 um2 of cell area, 58% of the core with the macros.

================ ========== ========== =======================================
region           derivative 1.0        extent (derivative)
================ ========== ========== =======================================
whole core       54.3%      55.6%
south band       54.8%      55.5%      below the arms, 52 um
inside the U     54.8%      56.4%      between the arms, up to the north row
north of band    53.9%      55.8%
slice channels   58-62%     49-63%     16 um between each bank pair
================ ========== ========== =======================================

Density is cell area over the area that macros and halos leave. The
placer spreads the band to the same density as the rest (DR-14): the
band's logic is 54.8% of its free area, not the 63% that the plan feared
before tree and hold buffers. In a 9 x 5 grid of 26 x 24 um tiles the
densest tile reads 61%, the emptiest 39%.

First route
-----------

The tree, the routing stage's repair and detailed routing left 1,122
router violations, almost all on M4 to M6 at the pin edges of two banks
(slice 1's accumulator bank, 429, and slice 2's node bank, 537), in
spacing to the supply nets. The router named them "pins or wires hemmed
in by obstructions or supply wires".

The 128 x 64 register file's supply stripes on M4 begin 48 nm inside its
pin edge; the 64 x 64's begin 96 nm inside. Counting the faults per bank
against where the nearest M5 track crosses the pin edge showed the cause:
the two banks with a track 8 and 12 nm inside the edge drew the faults, the
banks with a track on the edge or up to 16 nm outside it had 0 to 8. The
router drops its via on the pin at that track, and the via's M4
enclosure then comes too close to the stripe. The floorplan now moves each
bank's pin edge east by up to seven sites until an M5 track lies on it
or at most 12 nm outside it (``pin_edge_track`` in ``flow/bank4.tcl``).
The banks moved by 0 to 0.22 um, and the second route ended with 0
violations after four rounds. 1.0's floorplan database rebuilds byte for
byte with the setting empty.

Global routing reported 44 gcell edges one track over the adjusted
capacity, all with free tracks, in both routes. After the second route,
the router's extraction read func +33.5 ps at SS and +253.3 ps at FF,
shift +458.6 and +663.2 ps, and hold +25.1 ps at SS and +7.5 ps at FF,
all LVT. The tree took 47 s and routing 105 s at 8 threads; the design area
was 17,310 um2 (63% with the macros).
