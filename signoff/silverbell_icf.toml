include = "signoff/silverbell_icf.limits.toml"
design = "design.json"

[files]
synth = "build/silverbell_icf/1_synth.v"
def = "build/silverbell_icf/3_place.def"

# drivers and loads chosen in the specification
[[timing.port]]
name = "fetch*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# scan ports carry half a period outside shift; their paths to scan_out are false there
[[timing.port]]
name = "scan_*"
modes = ["func", "rail_off"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# in shift the functional ports keep the fetch budget and the scan ports the shift budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

[[mode]]
name = "func"
sdc = ["constraints/silverbell_icf.func.sdc"]

[[mode]]
name = "rail_off"
sdc = ["constraints/silverbell_icf.rail_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/silverbell_icf.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/ram/icf_ram_fault_pkg.sv", "tb/ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/ram/icf_ram_fault_pkg.sv", "tb/ram/fakeram_32x46.sv"]

[[macro]]
name = "icf_partition"
lef = "build/icf_partition/views/icf_partition.lef"
lib = { slow = "build/icf_partition/views/icf_partition.slow.lib", typical = "build/icf_partition/views/icf_partition.typical.lib", fast = "build/icf_partition/views/icf_partition.fast.lib" }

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
