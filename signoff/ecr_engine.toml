# Engine partition: sign-off configuration of the implementation
include = "signoff/ecr_engine.limits.toml"
design = "designs/ecr_engine.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ecr_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecr_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecr_engine/mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/ecr_macro_faults_pkg.sv", "sim/macros/fakeram7_64x256.sv"]

# the top's memories, for the bench that tests the engine where it stands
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
reason = "the lockup latch at the end of each scan chain"

[files]
synth = "build/flow/ecr_engine/synth/ecr_engine.v"
def = "build/flow/ecr_engine/final/ecr_engine.def"
gds = "build/flow/ecr_engine/orfs/results/asap7/ecr_engine/base/6_final.gds"

# Port budgets of the engine, derived from the top's lane registers in the channels
[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
