include = "signoff/silverbell_icf.limits.toml"
design = "design.json"

# build folders; a run on another build gives -D build=DIR, and -D partition=DIR for the partition's
# routed views and layout
[vars]
build = "build"
partition = "build/icf_partition"

[files]
synth = "$build/silverbell_icf/1_synth.v"
def = "$build/silverbell_icf/6_final.def"
gds = "$build/silverbell_icf/6_final.gds"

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

# the top's layout is made with its own copy of the partition's abstract, whose pin layer is unblocked
# along the pin edges (flow/top_abstract.tcl)
[[macro]]
name = "icf_partition"
lef = "$build/silverbell_icf/icf_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/icf_partition.slow.lib", typical = "$partition/views/icf_partition.typical.lib", fast = "$partition/views/icf_partition.fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the peak phase of the workload: every core fetching each cycle while fills go to all eight.
# each bump feeds its net at the M9 straps under its pad; the bump sites are those of the specification's
# bump plan
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# each partition's sixteen data macros at 5 mW and eight tag macros at 1.5 mW, all accessed every cycle at
# the peak; the partition's own logic adds to this once its own run gives its power
macro_mw.icf_partition = 92.0
# feed points under the bumps, written by flow/top_pdn.tcl
sources.VDD = [
    ["M9", 88.358, 38.460],
    ["M9", 95.858, 38.460],
    ["M9", 283.358, 38.460],
    ["M9", 290.858, 38.460],
    ["M9", 485.858, 38.460],
    ["M9", 493.358, 38.460],
    ["M9", 688.358, 38.460],
    ["M9", 695.858, 38.460],
    ["M9", 883.358, 38.460],
    ["M9", 890.858, 38.460],
    ["M9", 1085.858, 38.460],
    ["M9", 1093.358, 38.460],
    ["M9", 35.858, 188.460],
    ["M9", 43.358, 188.460],
    ["M9", 133.358, 188.460],
    ["M9", 140.858, 188.460],
    ["M9", 238.358, 188.460],
    ["M9", 245.858, 188.460],
    ["M9", 335.858, 188.460],
    ["M9", 343.358, 188.460],
    ["M9", 433.358, 188.460],
    ["M9", 440.858, 188.460],
    ["M9", 538.358, 188.460],
    ["M9", 545.858, 188.460],
    ["M9", 635.858, 188.460],
    ["M9", 643.358, 188.460],
    ["M9", 733.358, 188.460],
    ["M9", 740.858, 188.460],
    ["M9", 838.358, 188.460],
    ["M9", 845.858, 188.460],
    ["M9", 935.858, 188.460],
    ["M9", 943.358, 188.460],
    ["M9", 1033.358, 188.460],
    ["M9", 1040.858, 188.460],
    ["M9", 1138.358, 188.460],
    ["M9", 1145.858, 188.460],
    ["M9", 1235.858, 188.460],
    ["M9", 1243.358, 188.460],
    ["M9", 88.358, 338.460],
    ["M9", 95.858, 338.460],
    ["M9", 283.358, 338.460],
    ["M9", 290.858, 338.460],
    ["M9", 485.858, 338.460],
    ["M9", 493.358, 338.460],
    ["M9", 688.358, 338.460],
    ["M9", 695.858, 338.460],
    ["M9", 883.358, 338.460],
    ["M9", 890.858, 338.460],
    ["M9", 1085.858, 338.460],
    ["M9", 1093.358, 338.460],
]
sources.VDD_SW = [
    ["M9", 188.358, 38.460],
    ["M9", 195.858, 38.460],
    ["M9", 383.358, 38.460],
    ["M9", 390.858, 38.460],
    ["M9", 585.858, 38.460],
    ["M9", 593.358, 38.460],
    ["M9", 788.358, 38.460],
    ["M9", 795.858, 38.460],
    ["M9", 983.358, 38.460],
    ["M9", 990.858, 38.460],
    ["M9", 1185.858, 38.460],
    ["M9", 1193.358, 38.460],
    ["M9", 38.358, 88.460],
    ["M9", 45.858, 88.460],
    ["M9", 135.858, 88.460],
    ["M9", 143.358, 88.460],
    ["M9", 233.358, 88.460],
    ["M9", 240.858, 88.460],
    ["M9", 338.358, 88.460],
    ["M9", 345.858, 88.460],
    ["M9", 435.858, 88.460],
    ["M9", 443.358, 88.460],
    ["M9", 533.358, 88.460],
    ["M9", 540.858, 88.460],
    ["M9", 638.358, 88.460],
    ["M9", 645.858, 88.460],
    ["M9", 735.858, 88.460],
    ["M9", 743.358, 88.460],
    ["M9", 833.358, 88.460],
    ["M9", 840.858, 88.460],
    ["M9", 938.358, 88.460],
    ["M9", 945.858, 88.460],
    ["M9", 1035.858, 88.460],
    ["M9", 1043.358, 88.460],
    ["M9", 1133.358, 88.460],
    ["M9", 1140.858, 88.460],
    ["M9", 1238.358, 88.460],
    ["M9", 1245.858, 88.460],
    ["M9", 83.358, 138.460],
    ["M9", 90.858, 138.460],
    ["M9", 188.358, 138.460],
    ["M9", 195.858, 138.460],
    ["M9", 285.858, 138.460],
    ["M9", 293.358, 138.460],
    ["M9", 383.358, 138.460],
    ["M9", 390.858, 138.460],
    ["M9", 488.358, 138.460],
    ["M9", 495.858, 138.460],
    ["M9", 585.858, 138.460],
    ["M9", 593.358, 138.460],
    ["M9", 683.358, 138.460],
    ["M9", 690.858, 138.460],
    ["M9", 788.358, 138.460],
    ["M9", 795.858, 138.460],
    ["M9", 885.858, 138.460],
    ["M9", 893.358, 138.460],
    ["M9", 983.358, 138.460],
    ["M9", 990.858, 138.460],
    ["M9", 1088.358, 138.460],
    ["M9", 1095.858, 138.460],
    ["M9", 1185.858, 138.460],
    ["M9", 1193.358, 138.460],
    ["M9", 83.358, 238.460],
    ["M9", 90.858, 238.460],
    ["M9", 188.358, 238.460],
    ["M9", 195.858, 238.460],
    ["M9", 285.858, 238.460],
    ["M9", 293.358, 238.460],
    ["M9", 383.358, 238.460],
    ["M9", 390.858, 238.460],
    ["M9", 488.358, 238.460],
    ["M9", 495.858, 238.460],
    ["M9", 585.858, 238.460],
    ["M9", 593.358, 238.460],
    ["M9", 683.358, 238.460],
    ["M9", 690.858, 238.460],
    ["M9", 788.358, 238.460],
    ["M9", 795.858, 238.460],
    ["M9", 885.858, 238.460],
    ["M9", 893.358, 238.460],
    ["M9", 983.358, 238.460],
    ["M9", 990.858, 238.460],
    ["M9", 1088.358, 238.460],
    ["M9", 1095.858, 238.460],
    ["M9", 1185.858, 238.460],
    ["M9", 1193.358, 238.460],
    ["M9", 38.358, 288.460],
    ["M9", 45.858, 288.460],
    ["M9", 135.858, 288.460],
    ["M9", 143.358, 288.460],
    ["M9", 233.358, 288.460],
    ["M9", 240.858, 288.460],
    ["M9", 338.358, 288.460],
    ["M9", 345.858, 288.460],
    ["M9", 435.858, 288.460],
    ["M9", 443.358, 288.460],
    ["M9", 533.358, 288.460],
    ["M9", 540.858, 288.460],
    ["M9", 638.358, 288.460],
    ["M9", 645.858, 288.460],
    ["M9", 735.858, 288.460],
    ["M9", 743.358, 288.460],
    ["M9", 833.358, 288.460],
    ["M9", 840.858, 288.460],
    ["M9", 938.358, 288.460],
    ["M9", 945.858, 288.460],
    ["M9", 1035.858, 288.460],
    ["M9", 1043.358, 288.460],
    ["M9", 1133.358, 288.460],
    ["M9", 1140.858, 288.460],
    ["M9", 1238.358, 288.460],
    ["M9", 1245.858, 288.460],
    ["M9", 188.358, 338.460],
    ["M9", 195.858, 338.460],
    ["M9", 383.358, 338.460],
    ["M9", 390.858, 338.460],
    ["M9", 585.858, 338.460],
    ["M9", 593.358, 338.460],
    ["M9", 788.358, 338.460],
    ["M9", 795.858, 338.460],
    ["M9", 983.358, 338.460],
    ["M9", 990.858, 338.460],
    ["M9", 1185.858, 338.460],
    ["M9", 1193.358, 338.460],
]
sources.VSS = [
    ["M9", 33.358, 38.460],
    ["M9", 40.858, 38.460],
    ["M9", 138.358, 38.460],
    ["M9", 145.858, 38.460],
    ["M9", 235.858, 38.460],
    ["M9", 243.358, 38.460],
    ["M9", 333.358, 38.460],
    ["M9", 340.858, 38.460],
    ["M9", 438.358, 38.460],
    ["M9", 445.858, 38.460],
    ["M9", 535.858, 38.460],
    ["M9", 543.358, 38.460],
    ["M9", 633.358, 38.460],
    ["M9", 640.858, 38.460],
    ["M9", 738.358, 38.460],
    ["M9", 745.858, 38.460],
    ["M9", 835.858, 38.460],
    ["M9", 843.358, 38.460],
    ["M9", 933.358, 38.460],
    ["M9", 940.858, 38.460],
    ["M9", 1038.358, 38.460],
    ["M9", 1045.858, 38.460],
    ["M9", 1135.858, 38.460],
    ["M9", 1143.358, 38.460],
    ["M9", 1233.358, 38.460],
    ["M9", 1240.858, 38.460],
    ["M9", 85.858, 88.460],
    ["M9", 93.358, 88.460],
    ["M9", 183.358, 88.460],
    ["M9", 190.858, 88.460],
    ["M9", 288.358, 88.460],
    ["M9", 295.858, 88.460],
    ["M9", 385.858, 88.460],
    ["M9", 393.358, 88.460],
    ["M9", 483.358, 88.460],
    ["M9", 490.858, 88.460],
    ["M9", 588.358, 88.460],
    ["M9", 595.858, 88.460],
    ["M9", 685.858, 88.460],
    ["M9", 693.358, 88.460],
    ["M9", 783.358, 88.460],
    ["M9", 790.858, 88.460],
    ["M9", 888.358, 88.460],
    ["M9", 895.858, 88.460],
    ["M9", 985.858, 88.460],
    ["M9", 993.358, 88.460],
    ["M9", 1083.358, 88.460],
    ["M9", 1090.858, 88.460],
    ["M9", 1188.358, 88.460],
    ["M9", 1195.858, 88.460],
    ["M9", 33.358, 138.460],
    ["M9", 40.858, 138.460],
    ["M9", 138.358, 138.460],
    ["M9", 145.858, 138.460],
    ["M9", 235.858, 138.460],
    ["M9", 243.358, 138.460],
    ["M9", 333.358, 138.460],
    ["M9", 340.858, 138.460],
    ["M9", 438.358, 138.460],
    ["M9", 445.858, 138.460],
    ["M9", 535.858, 138.460],
    ["M9", 543.358, 138.460],
    ["M9", 633.358, 138.460],
    ["M9", 640.858, 138.460],
    ["M9", 738.358, 138.460],
    ["M9", 745.858, 138.460],
    ["M9", 835.858, 138.460],
    ["M9", 843.358, 138.460],
    ["M9", 933.358, 138.460],
    ["M9", 940.858, 138.460],
    ["M9", 1038.358, 138.460],
    ["M9", 1045.858, 138.460],
    ["M9", 1135.858, 138.460],
    ["M9", 1143.358, 138.460],
    ["M9", 1233.358, 138.460],
    ["M9", 1240.858, 138.460],
    ["M9", 85.858, 188.460],
    ["M9", 93.358, 188.460],
    ["M9", 183.358, 188.460],
    ["M9", 190.858, 188.460],
    ["M9", 288.358, 188.460],
    ["M9", 295.858, 188.460],
    ["M9", 385.858, 188.460],
    ["M9", 393.358, 188.460],
    ["M9", 483.358, 188.460],
    ["M9", 490.858, 188.460],
    ["M9", 588.358, 188.460],
    ["M9", 595.858, 188.460],
    ["M9", 685.858, 188.460],
    ["M9", 693.358, 188.460],
    ["M9", 783.358, 188.460],
    ["M9", 790.858, 188.460],
    ["M9", 888.358, 188.460],
    ["M9", 895.858, 188.460],
    ["M9", 985.858, 188.460],
    ["M9", 993.358, 188.460],
    ["M9", 1083.358, 188.460],
    ["M9", 1090.858, 188.460],
    ["M9", 1188.358, 188.460],
    ["M9", 1195.858, 188.460],
    ["M9", 33.358, 238.460],
    ["M9", 40.858, 238.460],
    ["M9", 138.358, 238.460],
    ["M9", 145.858, 238.460],
    ["M9", 235.858, 238.460],
    ["M9", 243.358, 238.460],
    ["M9", 333.358, 238.460],
    ["M9", 340.858, 238.460],
    ["M9", 438.358, 238.460],
    ["M9", 445.858, 238.460],
    ["M9", 535.858, 238.460],
    ["M9", 543.358, 238.460],
    ["M9", 633.358, 238.460],
    ["M9", 640.858, 238.460],
    ["M9", 738.358, 238.460],
    ["M9", 745.858, 238.460],
    ["M9", 835.858, 238.460],
    ["M9", 843.358, 238.460],
    ["M9", 933.358, 238.460],
    ["M9", 940.858, 238.460],
    ["M9", 1038.358, 238.460],
    ["M9", 1045.858, 238.460],
    ["M9", 1135.858, 238.460],
    ["M9", 1143.358, 238.460],
    ["M9", 1233.358, 238.460],
    ["M9", 1240.858, 238.460],
    ["M9", 85.858, 288.460],
    ["M9", 93.358, 288.460],
    ["M9", 183.358, 288.460],
    ["M9", 190.858, 288.460],
    ["M9", 288.358, 288.460],
    ["M9", 295.858, 288.460],
    ["M9", 385.858, 288.460],
    ["M9", 393.358, 288.460],
    ["M9", 483.358, 288.460],
    ["M9", 490.858, 288.460],
    ["M9", 588.358, 288.460],
    ["M9", 595.858, 288.460],
    ["M9", 685.858, 288.460],
    ["M9", 693.358, 288.460],
    ["M9", 783.358, 288.460],
    ["M9", 790.858, 288.460],
    ["M9", 888.358, 288.460],
    ["M9", 895.858, 288.460],
    ["M9", 985.858, 288.460],
    ["M9", 993.358, 288.460],
    ["M9", 1083.358, 288.460],
    ["M9", 1090.858, 288.460],
    ["M9", 1188.358, 288.460],
    ["M9", 1195.858, 288.460],
    ["M9", 33.358, 338.460],
    ["M9", 40.858, 338.460],
    ["M9", 138.358, 338.460],
    ["M9", 145.858, 338.460],
    ["M9", 235.858, 338.460],
    ["M9", 243.358, 338.460],
    ["M9", 333.358, 338.460],
    ["M9", 340.858, 338.460],
    ["M9", 438.358, 338.460],
    ["M9", 445.858, 338.460],
    ["M9", 535.858, 338.460],
    ["M9", 543.358, 338.460],
    ["M9", 633.358, 338.460],
    ["M9", 640.858, 338.460],
    ["M9", 738.358, 338.460],
    ["M9", 745.858, 338.460],
    ["M9", 835.858, 338.460],
    ["M9", 843.358, 338.460],
    ["M9", 933.358, 338.460],
    ["M9", 940.858, 338.460],
    ["M9", 1038.358, 338.460],
    ["M9", 1045.858, 338.460],
    ["M9", 1135.858, 338.460],
    ["M9", 1143.358, 338.460],
    ["M9", 1233.358, 338.460],
    ["M9", 1240.858, 338.460],
]

# crossings, as the specification's clocks and resets section lists them
[[crossing]]
scheme = "synchroniser"
from = ["pwr_rail_good", "pwr_sleep_req"]
to = ["u_rail_sequencer.u_sync.first"]
reason = "outside pins of the power controller, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_ring_registers.access_acknowledge"]
reason = "request and acknowledge of the four-phase ring handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first"]
modes = ["func", "rail_off"]
reason = "asserted asynchronously, passed through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first"]
modes = ["func", "rail_off"]
reason = "asserted asynchronously, passed through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.write_data"]
reason = "the frame is held by the ring side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.read_data", "u_ring_registers.read_error"]
reason = "the answer is held by the clk side while the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func", "rail_off"]
reason = "the tester holds the scan inputs still outside shift; shift is timed in its own mode"

# bits 63 to 45 of the L2 request word are 0 (interface, L2 request word)
[[allow]]
what = "constant_output"
names = ["l2_req_data[45]", "l2_req_data[46]", "l2_req_data[47]", "l2_req_data[48]", "l2_req_data[49]", "l2_req_data[50]", "l2_req_data[51]", "l2_req_data[52]", "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]", "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]"]
reason = "the request word's bits above the id are specified as 0"
