include = "signoff/icf_partition.limits.toml"
design = "designs/icf_partition.json"

# the build folder, which a run may move (-D build=DIR)
[vars]
build = "build"

# the routed partition: the DEF of the final database and its GDS; sign-off writes the netlist and
# extracts the parasitics itself
[files]
synth = "$build/icf_partition/1_synth.v"
def = "$build/icf_partition/6_final.def"
gds = "$build/icf_partition/6_final.gds"

# port budgets at the partition's pins, derived from the top's floorplan in the specification
[[timing.port]]
name = "fetch_*"
input_ns = [0.015, 0.32]
output_ns = [0.0, 0.32]
driver = "AND2x4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
input_ns = [0.04, 0.45]
driver = "AND2x4_ASAP7_75t_R"

[[timing.port]]
name = "miss_*"
input_ns = [0.04, 0.2]
output_ns = [0.0, 0.4]
driver = "AND2x4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ctl_*"
input_ns = [0.04, 0.3]
output_ns = [0.0, 0.4]
driver = "AND2x4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "rst_n"
input_ns = [0.04, 0.3]
driver = "AND2x4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.04, 3.3]
output_ns = [0.0, 3.3]
driver = "AND2x4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.04, 0.3]
output_ns = [0.0, 0.4]
driver = "AND2x4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/icf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icf_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/ram/icf_ram_fault_pkg.sv", "tb/ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/ram/icf_ram_fault_pkg.sv", "tb/ram/fakeram_32x46.sv"]

# scan ports stand in the RTL with the outputs tied low; the chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the peak phase of the workload: every core fetching each cycle while fills go to all eight
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# a hit returns the whole 64-byte half line that addr[6] selects (interface, fetch port), so the byte
# offset within the half is not read
[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]", "fetch_req_addr[4]", "fetch_req_addr[5]"]
reason = "the byte offset within the 64-byte half line that a hit returns is not used"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no logic of its own for test mode; the port stands in the scan interface, and the top's bands act on test_mode"
