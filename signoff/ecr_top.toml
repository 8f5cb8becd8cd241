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

[[allow]]
what = "unread_input"
names = ["desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits [127:56] are reserved, written as 0 and ignored (Handloom-ECR interface, section Descriptor)"

[[allow]]
what = "unread_input"
names = ["scpl_data[28]", "scpl_data[29]", "scpl_data[30]", "scpl_data[31]", "scpl_data[34]", "scpl_data[35]", "scpl_data[36]", "scpl_data[37]", "scpl_data[38]", "scpl_data[39]", "scpl_data[40]", "scpl_data[41]", "scpl_data[42]", "scpl_data[43]", "scpl_data[44]", "scpl_data[45]", "scpl_data[46]", "scpl_data[47]", "scpl_data[48]", "scpl_data[49]", "scpl_data[50]", "scpl_data[51]", "scpl_data[52]", "scpl_data[53]", "scpl_data[54]", "scpl_data[55]", "scpl_data[56]", "scpl_data[57]", "scpl_data[58]", "scpl_data[59]", "scpl_data[60]", "scpl_data[61]", "scpl_data[62]", "scpl_data[63]"]
reason = "completion bits [63:34] are error detail, which the block ignores, and tag bits [31:28] are always 0 (Handloom-ECR interface, sections Tag and Completion)"

[[allow]]
what = "unread_input"
names = ["sdat_tag[10]", "sdat_tag[11]", "sdat_tag[12]", "sdat_tag[13]", "sdat_tag[28]", "sdat_tag[29]", "sdat_tag[30]", "sdat_tag[31]"]
reason = "an original read never returns data on sdat, and the block places each survivor beat by its survivor position (tag bits [26:23]), so the shard field [13:10] is not needed, and tag bits [31:28] are always 0 (Handloom-ECR interface, section Tag)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32 bits wide at word addresses, and paddr[1:0] is ignored (Handloom-ECR interface, section Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each of the two reset pins reaches only two-flop synchronizers of its own domain, which assert and release its reset (rst_n has a second one beside the merge, for rdat_valid and the east end's local reset), and mbist holds test_mode at 0 as func does"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in the scan modes test_mode bypasses both reset synchronizers, so that the chip's reset pins reach the registers directly while scan runs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP controller, its instruction and tdo registers, its handshake outputs and both flops of its own synchronizer asynchronously, as IEEE 1149.1 asks of TRST*. That synchronizer releases them at the second rising tck edge after trst_n rises. The TAP is not scanned and its synchronizer has no test bypass, so this holds in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_core_side.response_ack", "u_apb_regs.u_core_side.core_alive", "u_tap.mbist_start_request", "u_tap.mbist_start_refuse", "u_tap.mbist_status_ack", "u_mbist_ctrl.tap_start_ack", "u_mbist_ctrl.tap_status_request"]
gated_by = ["test_mode"]
reason = "request and acknowledge levels of the APB and TAP handshakes, each through a two-flop synchronizer whose first stage holds while test_mode is set, so that scan capture never samples another clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_offset", "u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.u_core_side.response_rdata", "u_apb_regs.u_core_side.response_error", "u_mbist_ctrl.tap_status_data"]
reason = "held by the sending side from its request until the synchronized acknowledge returns, and taken only when the synchronized request or acknowledge enables it"

# Bumps at a 50 um pitch for each rail over the whole outline, each on an M9 strap of its own rail
# where it crosses an M8 strap of that rail (flow/ecr_top/pdn.tcl): VDD at x = 49.2 + 50i and
# y = 49.2 + 50j, VSS at x = 24.2 + 50i and y = 24.2 + 50j (um).
[power]
sources.VDD = [
  ["M9", 49.2, 49.2], ["M9", 49.2, 99.2], ["M9", 49.2, 149.2], ["M9", 49.2, 199.2],
  ["M9", 99.2, 49.2], ["M9", 99.2, 99.2], ["M9", 99.2, 149.2], ["M9", 99.2, 199.2],
  ["M9", 149.2, 49.2], ["M9", 149.2, 99.2], ["M9", 149.2, 149.2], ["M9", 149.2, 199.2],
  ["M9", 199.2, 49.2], ["M9", 199.2, 99.2], ["M9", 199.2, 149.2], ["M9", 199.2, 199.2],
  ["M9", 249.2, 49.2], ["M9", 249.2, 99.2], ["M9", 249.2, 149.2], ["M9", 249.2, 199.2],
  ["M9", 299.2, 49.2], ["M9", 299.2, 99.2], ["M9", 299.2, 149.2], ["M9", 299.2, 199.2],
  ["M9", 349.2, 49.2], ["M9", 349.2, 99.2], ["M9", 349.2, 149.2], ["M9", 349.2, 199.2],
  ["M9", 399.2, 49.2], ["M9", 399.2, 99.2], ["M9", 399.2, 149.2], ["M9", 399.2, 199.2],
  ["M9", 449.2, 49.2], ["M9", 449.2, 99.2], ["M9", 449.2, 149.2], ["M9", 449.2, 199.2],
  ["M9", 499.2, 49.2], ["M9", 499.2, 99.2], ["M9", 499.2, 149.2], ["M9", 499.2, 199.2],
  ["M9", 549.2, 49.2], ["M9", 549.2, 99.2], ["M9", 549.2, 149.2], ["M9", 549.2, 199.2],
  ["M9", 599.2, 49.2], ["M9", 599.2, 99.2], ["M9", 599.2, 149.2], ["M9", 599.2, 199.2],
  ["M9", 649.2, 49.2], ["M9", 649.2, 99.2], ["M9", 649.2, 149.2], ["M9", 649.2, 199.2],
  ["M9", 699.2, 49.2], ["M9", 699.2, 99.2], ["M9", 699.2, 149.2], ["M9", 699.2, 199.2],
]
sources.VSS = [
  ["M9", 24.2, 24.2], ["M9", 24.2, 74.2], ["M9", 24.2, 124.2], ["M9", 24.2, 174.2],
  ["M9", 24.2, 224.2], ["M9", 74.2, 24.2], ["M9", 74.2, 74.2], ["M9", 74.2, 124.2],
  ["M9", 74.2, 174.2], ["M9", 74.2, 224.2], ["M9", 124.2, 24.2], ["M9", 124.2, 74.2],
  ["M9", 124.2, 124.2], ["M9", 124.2, 174.2], ["M9", 124.2, 224.2], ["M9", 174.2, 24.2],
  ["M9", 174.2, 74.2], ["M9", 174.2, 124.2], ["M9", 174.2, 174.2], ["M9", 174.2, 224.2],
  ["M9", 224.2, 24.2], ["M9", 224.2, 74.2], ["M9", 224.2, 124.2], ["M9", 224.2, 174.2],
  ["M9", 224.2, 224.2], ["M9", 274.2, 24.2], ["M9", 274.2, 74.2], ["M9", 274.2, 124.2],
  ["M9", 274.2, 174.2], ["M9", 274.2, 224.2], ["M9", 324.2, 24.2], ["M9", 324.2, 74.2],
  ["M9", 324.2, 124.2], ["M9", 324.2, 174.2], ["M9", 324.2, 224.2], ["M9", 374.2, 24.2],
  ["M9", 374.2, 74.2], ["M9", 374.2, 124.2], ["M9", 374.2, 174.2], ["M9", 374.2, 224.2],
  ["M9", 424.2, 24.2], ["M9", 424.2, 74.2], ["M9", 424.2, 124.2], ["M9", 424.2, 174.2],
  ["M9", 424.2, 224.2], ["M9", 474.2, 24.2], ["M9", 474.2, 74.2], ["M9", 474.2, 124.2],
  ["M9", 474.2, 174.2], ["M9", 474.2, 224.2], ["M9", 524.2, 24.2], ["M9", 524.2, 74.2],
  ["M9", 524.2, 124.2], ["M9", 524.2, 174.2], ["M9", 524.2, 224.2], ["M9", 574.2, 24.2],
  ["M9", 574.2, 74.2], ["M9", 574.2, 124.2], ["M9", 574.2, 174.2], ["M9", 574.2, 224.2],
  ["M9", 624.2, 24.2], ["M9", 624.2, 74.2], ["M9", 624.2, 124.2], ["M9", 624.2, 174.2],
  ["M9", 624.2, 224.2], ["M9", 674.2, 24.2], ["M9", 674.2, 74.2], ["M9", 674.2, 124.2],
  ["M9", 674.2, 174.2], ["M9", 674.2, 224.2],
]

[files]
synth = "build/flow/ecr_top/synth/ecr_top.v"
def = "build/flow/ecr_top/final/ecr_top.def"
gds = "build/flow/ecr_top/orfs/results/asap7/ecr_top/base/6_final.gds"
