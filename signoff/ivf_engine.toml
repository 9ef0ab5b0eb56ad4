include = ["signoff/ivf_engine.limits.toml", "signoff/ivf_engine.power.toml"]
design = "designs/ivf_engine.json"
patience = 4

[files]
synth = "build/flow/ivf_engine/results/asap7/ivf_engine/base/1_2_yosys.v"
odb = "build/flow/ivf_engine/results/asap7/ivf_engine/base/6_final.odb"
gds = "build/flow/ivf_engine/results/asap7/ivf_engine/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ivf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivf_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ivf_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ivf_engine.sdc"]

# HARDENED PARTITION
[[macro]]
name = "ivf_part"
lef = "build/flow/ivf_part/results/asap7/ivf_part/base/ivf_part.lef"
gds = "build/flow/ivf_part/results/asap7/ivf_part/base/6_final.gds"
lib = { slow = "build/flow/ivf_part/results/asap7/ivf_part/base/ivf_part_slow.lib", typical = "build/flow/ivf_part/results/asap7/ivf_part/base/ivf_part_typ.lib", fast = "build/flow/ivf_part/results/asap7/ivf_part/base/ivf_part_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/ram_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched with lockup latches after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain crosses between clock trees, open while the launching clock is low"
