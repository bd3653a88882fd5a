include = "signoff/fqs.limits.toml"
design = "designs/fqs.json"
patience = 4

# the first revision's build folder, on which the second is made, and the second's own
[vars]
base = "build/fqs"
revision = "build/fqs_rev2"

[files]
synth = "$base/1_synth.v"
odb = "$revision/6_final.odb"
gds = "$revision/6_final.gds"

# the netlist is frozen but for buffers and sizes at the top, the clock tree is left as it was, and the
# east pins keep their edge and order
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pin_order"]
reason = "second revision: the east strip of 3% of the width is ceded and the east pins move west with the edge, so pin shapes, outline and placement change by design"

# the first revision's die of 536.112 um less its reserved east strip of 16.200 um (3.0% of its width), at
# the same height
[[goal]]
figure = "die_width_um"
max = 519.912

[[goal]]
figure = "die_height_um"
min = 223.56
max = 223.56

# cells of the top that the change added, moved or removed, as a share of the first revision's
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.40

[[mode]]
name = "func"
sdc = ["constraints/fqs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fqs/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fqs_bank"
lef = "build/fqs_bank/views/fqs_bank.lef"
gds = "build/fqs_bank/6_final.gds"
lib = { slow = "build/fqs_bank/views/fqs_bank_ss.lib", typical = "build/fqs_bank/views/fqs_bank_tt.lib", fast = "build/fqs_bank/views/fqs_bank_ff.lib" }

# rst_n is the only asynchronous input; in shift mode it is held high
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "reset from outside, asynchronous to clk (interface, Reset); two flip-flops in u_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# scan ports share the south edge's budget in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# shift mode gives every port the share of the 10 ns period that it has in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "bar_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["act_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# a dispatched word is the accepted activation with type 0, so bits 1:0 of each dispatch lane are always 0
[[allow]]
what = "constant_output"
names = ["disp_data[0]", "disp_data[1]", "disp_data[64]", "disp_data[65]", "disp_data[128]", "disp_data[129]", "disp_data[192]", "disp_data[193]"]
reason = "bits 1:0 of a dispatched word are its type, which is always 0 (interface, Activation word: a dispatched word is the activation as it was accepted, with type 0)"
