include = ["signoff/chebec_nlm.limits.toml"]
design = "design.json"

# the flow's build folder, which a trial run may name with -D build=FOLDER, and release 2.0's, built from its commit
[vars]
build = "build/chebec_nlm"
release = "build/releases/2.0/build/chebec_nlm_bist"

# the functional mode, in which the self-test runs, and scan shift at 40 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/synth/chebec_nlm.v"
def = "$build/final/chebec_nlm.def"
gds = "$build/final/chebec_nlm.gds"

# the hand-off abstract of release 2.0: its outline, and every port and pin with its shape, place and order
[frozen]
start = "$release/final/chebec_nlm.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# scan ports carry nothing in operation; they take the budget of the adjacent stream ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# shift at 25 MHz, a quarter of the 40 ns period on each side of the chains
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "s_cur_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "s_prv_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "m_out_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# pixel containers
[[allow]]
what = "constant_output"
names = ["m_out_tdata[10]", "m_out_tdata[11]", "m_out_tdata[12]", "m_out_tdata[13]", "m_out_tdata[14]", "m_out_tdata[15]", "m_out_tdata[26]", "m_out_tdata[27]", "m_out_tdata[28]", "m_out_tdata[29]", "m_out_tdata[30]", "m_out_tdata[31]", "m_out_tdata[42]", "m_out_tdata[43]", "m_out_tdata[44]", "m_out_tdata[45]", "m_out_tdata[46]", "m_out_tdata[47]", "m_out_tdata[58]", "m_out_tdata[59]", "m_out_tdata[60]", "m_out_tdata[61]", "m_out_tdata[62]", "m_out_tdata[63]"]
reason = "Each 10-bit output pixel travels in a 16-bit container whose upper six bits are zero by the interface."

[[allow]]
what = "unread_input"
names = ["s_cur_tdata[10]", "s_cur_tdata[11]", "s_cur_tdata[12]", "s_cur_tdata[13]", "s_cur_tdata[14]", "s_cur_tdata[15]", "s_cur_tdata[26]", "s_cur_tdata[27]", "s_cur_tdata[28]", "s_cur_tdata[29]", "s_cur_tdata[30]", "s_cur_tdata[31]", "s_cur_tdata[42]", "s_cur_tdata[43]", "s_cur_tdata[44]", "s_cur_tdata[45]", "s_cur_tdata[46]", "s_cur_tdata[47]", "s_cur_tdata[58]", "s_cur_tdata[59]", "s_cur_tdata[60]", "s_cur_tdata[61]", "s_cur_tdata[62]", "s_cur_tdata[63]", "s_cur_tlast"]
reason = "The upper six bits of each 16-bit input container carry no pixel data, and framing comes from the configured frame size, so tlast is not read."

[[allow]]
what = "unread_input"
names = ["s_prv_tdata[10]", "s_prv_tdata[11]", "s_prv_tdata[12]", "s_prv_tdata[13]", "s_prv_tdata[14]", "s_prv_tdata[15]", "s_prv_tdata[26]", "s_prv_tdata[27]", "s_prv_tdata[28]", "s_prv_tdata[29]", "s_prv_tdata[30]", "s_prv_tdata[31]", "s_prv_tdata[42]", "s_prv_tdata[43]", "s_prv_tdata[44]", "s_prv_tdata[45]", "s_prv_tdata[46]", "s_prv_tdata[47]", "s_prv_tdata[58]", "s_prv_tdata[59]", "s_prv_tdata[60]", "s_prv_tdata[61]", "s_prv_tdata[62]", "s_prv_tdata[63]", "s_prv_tlast"]
reason = "The upper six bits of each 16-bit input container carry no pixel data, and framing comes from the configured frame size, so tlast is not read."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer so that the tester controls the reset directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

[[coverage.exclude]]
module = "nlm_accumulator"
text = ["if (lane_valid[lane]) begin"]
reason = "The current-frame lanes take part in every issued cycle, and their valid bits and the tag's run through pipelines of the same nine stages under the same reset. A current-frame lane result is therefore valid whenever the tag is."
