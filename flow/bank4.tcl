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
set die_area {0 0 247.698 126.09}
set core_area {2.16 2.16 245.538 123.93}
