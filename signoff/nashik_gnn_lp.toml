include = "signoff/nashik_gnn_lp.limits.toml"
design = "build/lp/design.json"

# Release 1.4 is the power recovery of release 1.1: the 1.1 function with every macro clock gated by
# its own enable. The design and bench are the copy of the 1.0 sources under build/lp/source with the
# patches of eco/ and lp/ applied, synthesized and laid out anew in the outline, pins and pin order of
# 1.0. The size bar is that of 1.0.
[limits]
size_ratio = 1.06

[files]
synth = "build/lp/synth/nashik_gnn.v"
def = "build/lp/pnr/eco.def"
gds = "build/lp/pnr/eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["build/lp/source/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/lp/source/tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/lp/source/tb/macros/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "asynchronous reset pins, each into the reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request_level*", "u_cdc_handshake.acknowledge_level*"]
reason = "request and acknowledge toggles of the AHB handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.request_write*", "u_cdc_handshake.request_addr*", "u_cdc_handshake.request_wdata*", "u_cdc_handshake.request_after_reset*"]
reason = "access held from its launch until the acknowledge returns, and read in the core only once the request toggle has been synchronised"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.response_rdata*", "u_cdc_handshake.response_error*"]
reason = "response held from the acknowledge toggle until the next access, and read in the fabric only once that toggle has been synchronised"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]", "hit_data[30]", "hit_data[31]", "hit_data[32]", "hit_data[33]", "hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]", "hit_data[48]", "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]", "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]", "hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]"]
reason = "a hit word carries phi, z and layer in bits 23 to 0 and its type in bits 63 and 62; the bits between are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, since every access is a single word"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL has the scan ports, outputs tied low"

# POWER
[power]
mode = "func"
workload = "test=workload"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/lp/nashik_gnn.lef"
built = "build/lp/views/nashik_gnn.lef"

[[rebuilt]]
committed = "views/lp/nashik_gnn_*.lib"
built = "build/lp/views/nashik_gnn_*.lib"

# FROZEN
# A new layout that the chip must place as it places 1.0: the ports, their pins and order and the
# outline stay those of the routed 1.0 database, read as its DEF, since the sign-off command's reader
# takes no database of a newer schema than its own.
[frozen]
start = "build/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
