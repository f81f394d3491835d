# RELEASE 1.3: FOUR NODE AND FOUR ACCUMULATOR BANKS
# settings.tcl reads this file after its own settings when FLOW_GRADE names it (bank4/bank4.mk). Only what
# differs from release 1.0 stands here; the implementation notes (Release 1.3) give the reasons.

# PLATFORM
set macro_masters {fakeregfile_128x64 fakeram7_256x34 fakeram7_64x256}
set bank_master fakeregfile_128x64
set bank_count 4

# FLOORPLAN
# Derived once from the derivative's frozen netlist at 52% starting utilization, about 2:1 with the long
# edge south; the core stands one macro step (2.16 um) inside the die.
set die_area {0 0 239.49 122.04}
set core_area {2.16 2.16 237.33 119.88}

# MACRO PINS
# The 128 x 64 register file's supply stripes on M4 start 48 nm inside its pin edge (the 64 x 64's
# 96 nm). Where an M5 track crossed a pin 8 to 12 nm inside the edge, the router dropped its vias there,
# against the stripes, and left about 970 spacing faults at two banks in the first route (r19). With a
# track 10 or 12 nm outside the edge, the next one lies 36 or 38 nm inside, and the three banks placed
# so drew all 23 faults of a later route (r30). Each bank's pin edge is moved onto a track, or to where
# one lies at most 4 nm outside it, so that the next track inside falls on the stripes' ends.
set pin_edge_track 0.004
