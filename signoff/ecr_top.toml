# Top level: sign-off configuration of the implementation
include = "signoff/ecr_top.limits.toml"
design = "designs/ecr_top.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/ecr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecr_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecr_top/mbist.sdc"]

# the engine partition, hardened, by its own views
[[macro]]
name = "ecr_engine"
lef = "build/flow/ecr_engine/views/ecr_engine.lef"
gds = "build/flow/ecr_engine/views/ecr_engine.gds"
lib = { slow = "build/flow/ecr_engine/views/ecr_engine_slow.lib", fast = "build/flow/ecr_engine/views/ecr_engine_fast.lib", typical = "build/flow/ecr_engine/views/ecr_engine_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/ecr_macro_faults_pkg.sv", "sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/ecr_macro_faults_pkg.sv", "sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/ecr_macro_faults_pkg.sv", "sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends and where a chain changes clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through its own two-flop synchronizer"

[files]
synth = "build/flow/ecr_top/synth/ecr_top.v"
def = "build/flow/ecr_top/final/ecr_top.def"
gds = "build/flow/ecr_top/orfs/results/asap7/ecr_top/base/6_final.gds"
