# Duiker-LU sign-off configuration, following the implementation

include = "signoff/duiker_lu.limits.toml"
design  = "design.json"

# lite_clk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/duiker_lu.v"
def   = "build/layout/finish.def"
gds   = "build/views/duiker_lu.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM macro of the kit, simulated with the project's plain-write model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# Scan is stitched in layout, so the RTL lacks it
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by location after global placement"

# Port budgets beyond the specification's streams and AXI4-Lite port

# rst_n: registered reset from the accelerator beside the gather unit,
# given the ingress budget
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# lite_rst_n: travels with the distant AXI4-Lite fabric
[[timing.port]]
name      = ["lite_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 1.22]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# scan_en: from the tester, left free in functional mode so that shift
# paths are timed; 200 ps outside leaves the cycle to its buffer tree
[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# scan data: from and to the tester, timed like the streams
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# clocks: from the accelerator's clock tree, which ends in a buffer of
# the strength the streams assume
[[timing.port]]
name      = ["clk", "lite_clk"]
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

# shift mode: the tester keeps the functional budgets of the streams at
# 200 MHz, and the AXI4-Lite port keeps its own, longer ones
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
