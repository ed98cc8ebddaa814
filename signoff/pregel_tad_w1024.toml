# the 1,024-wedge derivative, built from its own copy of the sources
include = "signoff/pregel_tad_w1024.limits.toml"
design = "design_w1024.json"

# the flow's build folder, which make passes as -D build=
[vars]
build = "build/pregel_tad_w1024"

[files]
synth = "$build/synth/pregel_tad.v"
def = "$build/eco/pregel_tad.def"
gds = "$build/eco/pregel_tad.gds"

# the block has over 10,000 cells, so the kit's extra rules are left out as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan data, the project's own budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# shift keeps the functional budgets at its slower clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_level"]
reason = "register-port request level, held by the reg_clk front end until the acknowledge level returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.acknowledge_level"]
reason = "register-port acknowledge level, held by the clk side until the synchronized request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.write", "u_reg_cdc.address", "u_reg_cdc.wdata", "u_reg_cdc.read_hold"]
reason = "request fields and read data change only while the handshake is idle, and are read only behind the synchronized levels"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through pt_reset_sync in the domain they reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so the reset pins reach the flops directly"

[[coverage.exclude]]
module = "pt_asperity"
text = ["(sum < 11'sd0)", "(sum > 11'sd255)"]
reason = "the updated peak lies between the stored peak and the wedge peak, both u(8,0), so neither limit is ever applied"

[[coverage.exclude]]
module = "pt_baseline"
text = ["(field_now > 27'sd16777215)"]
reason = "the new mean square never exceeds the larger of the stored word and the wedge value, and both already fit u(24,22)"
