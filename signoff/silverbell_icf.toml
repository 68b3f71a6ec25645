include = "signoff/silverbell_icf.limits.toml"
design = "design.json"

[files]
synth = "build/silverbell_icf/1_synth.v"
def = "build/silverbell_icf/3_place.def"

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
lib = { slow = "build/icf_partition/views/icf_partition.slow.lib", fast = "build/icf_partition/views/icf_partition.fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
