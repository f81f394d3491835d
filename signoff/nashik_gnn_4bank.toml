include = "signoff/nashik_gnn_4bank.limits.toml"
design = "build/bank4/design.json"

# Release 1.3 is the derivative of release 1.1 with four node and four accumulator banks of 128 x 64: the
# design and bench are the copy of the 1.0 sources under build/bank4/source with the patches of eco/ and
# bank4/ applied, synthesized and laid out anew in an outline of its own.
[limits]
size_ratio = 1.06

[files]
synth = "build/bank4/synth/nashik_gnn.v"
def = "build/bank4/pnr/eco.def"
gds = "build/bank4/pnr/eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/bank4/source/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/bank4/source/tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/bank4/source/tb/macros/fakeram7_64x256.sv"]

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
committed = "views/bank4/nashik_gnn.lef"
built = "build/bank4/views/nashik_gnn.lef"

[[rebuilt]]
committed = "views/bank4/nashik_gnn_*.lib"
built = "build/bank4/views/nashik_gnn_*.lib"

# The outline and pin places are the derivative's own, and its pins keep 1.0's order, which the own layout
# check holds. There is no frozen start: the check reads a start with this configuration's macros, and
# 1.0's database holds the 64 x 64 register files.
