include = "signoff/ivf_part.limits.toml"
design = "designs/ivf_part.json"

[files]
synth = "build/flow/ivf_part/results/asap7/ivf_part/base/1_2_yosys.v"
odb = "build/flow/ivf_part/results/asap7/ivf_part/base/6_final.odb"
gds = "build/flow/ivf_part/results/asap7/ivf_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ivf_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ivf_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ivf_part.sdc"]

# BOUNDARY BUDGETS
# Every partition input goes to a register at its edge and every output leaves
# one, so the top's side of a boundary path gets 60% of the period.
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The engine's bench also holds the top's memories.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock mux and reset bypass that test_mode selects are at the top; the partition keeps the port of the scan interface"
