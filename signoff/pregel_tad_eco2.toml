# release 1.6 of pregel_tad: the LOST clear at the write's edge, as a metal-only change of its release 1.5 layout
include = "signoff/pregel_tad.limits.toml"
name = "pregel_tad-eco2"
design = "$build/eco2/design.json"

[vars]
build = "build/pregel_tad"

[files]
synth = "$build/eco2/synth/pregel_tad.v"
def = "$build/eco2/route/pregel_tad.def"
gds = "$build/eco2/route/pregel_tad.gds"

# the release 1.5 routed layout of the level, which the change may alter only in the metal below Metal4
[frozen]
start = "$build/eco/pregel_tad.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the LOST clear's loads move from the clear register to the write decode on Metal1 to Metal3 of the release 1.5 layout"

# the change's own targets: metal only, and only the two nets whose pins change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["evt_data[63]"]
reason = "the record kinds run from 1 to 5, so the top bit of the kind field is always 0 (interface manual, section Records)"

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
