# Duiker-LU release 1.4 sign-off configuration: trial of a metal-only change

include = "signoff/duiker_lu_l4.limits.toml"
name    = "duiker_lu_l4_metal"
design  = "$base/src/design.json"

# lite_clk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "lite_clk"]]

# The base is the derivative's build folder, and the trial's outputs stand
# in a folder of their own. make passes both.
[vars]
base  = "build/l4"
trial = "build/l4_metal"

# The trial changes wires only, so its synthesized netlist is the base's.
[files]
synth = "$base/synth/duiker_lu_l4.v"
def   = "$trial/layout/finish.def"
gds   = "$trial/views/duiker_lu_l4.gds"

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

# Static IR drop: the accelerator's bumps, 50 um apart on each rail, each
# fed along the M9 straps under its 16 um pad. SRAM power is in the limits.
# bump sources: begin, written by scripts/bump_sources from the layout
[power]
sources.VDD = [
    ["M9", 18.660, 4.500], ["M9", 18.660, 6.500], ["M9", 18.660, 8.500], ["M9", 18.660, 10.500], ["M9", 18.660, 12.500], ["M9", 18.660, 14.500], ["M9", 18.660, 16.500], ["M9", 18.660, 18.500], ["M9", 18.660, 20.500],
    ["M9", 18.660, 54.500], ["M9", 18.660, 56.500], ["M9", 18.660, 58.500], ["M9", 18.660, 60.500], ["M9", 18.660, 62.500], ["M9", 18.660, 64.500], ["M9", 18.660, 66.500], ["M9", 18.660, 68.500], ["M9", 18.660, 70.500],
    ["M9", 18.660, 104.500], ["M9", 18.660, 106.500], ["M9", 18.660, 108.500], ["M9", 18.660, 110.500], ["M9", 18.660, 112.500], ["M9", 18.660, 114.500], ["M9", 18.660, 116.500], ["M9", 18.660, 118.500], ["M9", 18.660, 120.500],
    ["M9", 18.660, 154.500], ["M9", 18.660, 156.500], ["M9", 18.660, 158.500], ["M9", 18.660, 160.500],
    ["M9", 68.660, 4.500], ["M9", 68.660, 6.500], ["M9", 68.660, 8.500], ["M9", 68.660, 10.500], ["M9", 68.660, 12.500], ["M9", 68.660, 14.500], ["M9", 68.660, 16.500], ["M9", 68.660, 18.500], ["M9", 68.660, 20.500],
    ["M9", 68.660, 54.500], ["M9", 68.660, 56.500], ["M9", 68.660, 58.500], ["M9", 68.660, 60.500], ["M9", 68.660, 62.500], ["M9", 68.660, 64.500], ["M9", 68.660, 66.500], ["M9", 68.660, 68.500], ["M9", 68.660, 70.500],
    ["M9", 68.660, 104.500], ["M9", 68.660, 106.500], ["M9", 68.660, 108.500], ["M9", 68.660, 110.500], ["M9", 68.660, 112.500], ["M9", 68.660, 114.500], ["M9", 68.660, 116.500], ["M9", 68.660, 118.500], ["M9", 68.660, 120.500],
    ["M9", 68.660, 154.500], ["M9", 68.660, 156.500], ["M9", 68.660, 158.500], ["M9", 68.660, 160.500],
    ["M9", 118.660, 4.500], ["M9", 118.660, 6.500], ["M9", 118.660, 8.500], ["M9", 118.660, 10.500], ["M9", 118.660, 12.500], ["M9", 118.660, 14.500], ["M9", 118.660, 16.500], ["M9", 118.660, 18.500], ["M9", 118.660, 20.500],
    ["M9", 118.660, 54.500], ["M9", 118.660, 56.500], ["M9", 118.660, 58.500], ["M9", 118.660, 60.500], ["M9", 118.660, 62.500], ["M9", 118.660, 64.500], ["M9", 118.660, 66.500], ["M9", 118.660, 68.500], ["M9", 118.660, 70.500],
    ["M9", 118.660, 104.500], ["M9", 118.660, 106.500], ["M9", 118.660, 108.500], ["M9", 118.660, 110.500], ["M9", 118.660, 112.500], ["M9", 118.660, 114.500], ["M9", 118.660, 116.500], ["M9", 118.660, 118.500], ["M9", 118.660, 120.500],
    ["M9", 118.660, 154.500], ["M9", 118.660, 156.500], ["M9", 118.660, 158.500], ["M9", 118.660, 160.500],
    ["M9", 168.660, 4.500], ["M9", 168.660, 6.500], ["M9", 168.660, 8.500], ["M9", 168.660, 10.500], ["M9", 168.660, 12.500], ["M9", 168.660, 14.500], ["M9", 168.660, 16.500], ["M9", 168.660, 18.500], ["M9", 168.660, 20.500],
    ["M9", 168.660, 54.500], ["M9", 168.660, 56.500], ["M9", 168.660, 58.500], ["M9", 168.660, 60.500], ["M9", 168.660, 62.500], ["M9", 168.660, 64.500], ["M9", 168.660, 66.500], ["M9", 168.660, 68.500], ["M9", 168.660, 70.500],
    ["M9", 168.660, 104.500], ["M9", 168.660, 106.500], ["M9", 168.660, 108.500], ["M9", 168.660, 110.500], ["M9", 168.660, 112.500], ["M9", 168.660, 114.500], ["M9", 168.660, 116.500], ["M9", 168.660, 118.500], ["M9", 168.660, 120.500],
    ["M9", 168.660, 154.500], ["M9", 168.660, 156.500], ["M9", 168.660, 158.500], ["M9", 168.660, 160.500],
    ["M9", 218.660, 4.500], ["M9", 218.660, 6.500], ["M9", 218.660, 8.500], ["M9", 218.660, 10.500], ["M9", 218.660, 12.500], ["M9", 218.660, 14.500], ["M9", 218.660, 16.500], ["M9", 218.660, 18.500], ["M9", 218.660, 20.500],
    ["M9", 218.660, 54.500], ["M9", 218.660, 56.500], ["M9", 218.660, 58.500], ["M9", 218.660, 60.500], ["M9", 218.660, 62.500], ["M9", 218.660, 64.500], ["M9", 218.660, 66.500], ["M9", 218.660, 68.500], ["M9", 218.660, 70.500],
    ["M9", 218.660, 104.500], ["M9", 218.660, 106.500], ["M9", 218.660, 108.500], ["M9", 218.660, 110.500], ["M9", 218.660, 112.500], ["M9", 218.660, 114.500], ["M9", 218.660, 116.500], ["M9", 218.660, 118.500], ["M9", 218.660, 120.500],
    ["M9", 218.660, 154.500], ["M9", 218.660, 156.500], ["M9", 218.660, 158.500], ["M9", 218.660, 160.500],
    ["M9", 268.660, 4.500], ["M9", 268.660, 6.500], ["M9", 268.660, 8.500], ["M9", 268.660, 10.500], ["M9", 268.660, 12.500], ["M9", 268.660, 14.500], ["M9", 268.660, 16.500], ["M9", 268.660, 18.500], ["M9", 268.660, 20.500],
    ["M9", 268.660, 54.500], ["M9", 268.660, 56.500], ["M9", 268.660, 58.500], ["M9", 268.660, 60.500], ["M9", 268.660, 62.500], ["M9", 268.660, 64.500], ["M9", 268.660, 66.500], ["M9", 268.660, 68.500], ["M9", 268.660, 70.500],
    ["M9", 268.660, 104.500], ["M9", 268.660, 106.500], ["M9", 268.660, 108.500], ["M9", 268.660, 110.500], ["M9", 268.660, 112.500], ["M9", 268.660, 114.500], ["M9", 268.660, 116.500], ["M9", 268.660, 118.500], ["M9", 268.660, 120.500],
    ["M9", 268.660, 154.500], ["M9", 268.660, 156.500], ["M9", 268.660, 158.500], ["M9", 268.660, 160.500],
    ["M9", 318.660, 4.500], ["M9", 318.660, 6.500], ["M9", 318.660, 8.500], ["M9", 318.660, 10.500], ["M9", 318.660, 12.500], ["M9", 318.660, 14.500], ["M9", 318.660, 16.500], ["M9", 318.660, 18.500], ["M9", 318.660, 20.500],
    ["M9", 318.660, 54.500], ["M9", 318.660, 56.500], ["M9", 318.660, 58.500], ["M9", 318.660, 60.500], ["M9", 318.660, 62.500], ["M9", 318.660, 64.500], ["M9", 318.660, 66.500], ["M9", 318.660, 68.500], ["M9", 318.660, 70.500],
    ["M9", 318.660, 104.500], ["M9", 318.660, 106.500], ["M9", 318.660, 108.500], ["M9", 318.660, 110.500], ["M9", 318.660, 112.500], ["M9", 318.660, 114.500], ["M9", 318.660, 116.500], ["M9", 318.660, 118.500], ["M9", 318.660, 120.500],
    ["M9", 318.660, 154.500], ["M9", 318.660, 156.500], ["M9", 318.660, 158.500], ["M9", 318.660, 160.500],
]
sources.VSS = [
    ["M9", 31.160, 29.500], ["M9", 31.160, 31.500], ["M9", 31.160, 33.500], ["M9", 31.160, 35.500], ["M9", 31.160, 37.500], ["M9", 31.160, 39.500], ["M9", 31.160, 41.500], ["M9", 31.160, 43.500], ["M9", 31.160, 45.500],
    ["M9", 31.160, 79.500], ["M9", 31.160, 81.500], ["M9", 31.160, 83.500], ["M9", 31.160, 85.500], ["M9", 31.160, 87.500], ["M9", 31.160, 89.500], ["M9", 31.160, 91.500], ["M9", 31.160, 93.500], ["M9", 31.160, 95.500],
    ["M9", 31.160, 129.500], ["M9", 31.160, 131.500], ["M9", 31.160, 133.500], ["M9", 31.160, 135.500], ["M9", 31.160, 137.500], ["M9", 31.160, 139.500], ["M9", 31.160, 141.500], ["M9", 31.160, 143.500], ["M9", 31.160, 145.500],
    ["M9", 81.160, 29.500], ["M9", 81.160, 31.500], ["M9", 81.160, 33.500], ["M9", 81.160, 35.500], ["M9", 81.160, 37.500], ["M9", 81.160, 39.500], ["M9", 81.160, 41.500], ["M9", 81.160, 43.500], ["M9", 81.160, 45.500],
    ["M9", 81.160, 79.500], ["M9", 81.160, 81.500], ["M9", 81.160, 83.500], ["M9", 81.160, 85.500], ["M9", 81.160, 87.500], ["M9", 81.160, 89.500], ["M9", 81.160, 91.500], ["M9", 81.160, 93.500], ["M9", 81.160, 95.500],
    ["M9", 81.160, 129.500], ["M9", 81.160, 131.500], ["M9", 81.160, 133.500], ["M9", 81.160, 135.500], ["M9", 81.160, 137.500], ["M9", 81.160, 139.500], ["M9", 81.160, 141.500], ["M9", 81.160, 143.500], ["M9", 81.160, 145.500],
    ["M9", 131.160, 29.500], ["M9", 131.160, 31.500], ["M9", 131.160, 33.500], ["M9", 131.160, 35.500], ["M9", 131.160, 37.500], ["M9", 131.160, 39.500], ["M9", 131.160, 41.500], ["M9", 131.160, 43.500], ["M9", 131.160, 45.500],
    ["M9", 131.160, 79.500], ["M9", 131.160, 81.500], ["M9", 131.160, 83.500], ["M9", 131.160, 85.500], ["M9", 131.160, 87.500], ["M9", 131.160, 89.500], ["M9", 131.160, 91.500], ["M9", 131.160, 93.500], ["M9", 131.160, 95.500],
    ["M9", 131.160, 129.500], ["M9", 131.160, 131.500], ["M9", 131.160, 133.500], ["M9", 131.160, 135.500], ["M9", 131.160, 137.500], ["M9", 131.160, 139.500], ["M9", 131.160, 141.500], ["M9", 131.160, 143.500], ["M9", 131.160, 145.500],
    ["M9", 181.160, 29.500], ["M9", 181.160, 31.500], ["M9", 181.160, 33.500], ["M9", 181.160, 35.500], ["M9", 181.160, 37.500], ["M9", 181.160, 39.500], ["M9", 181.160, 41.500], ["M9", 181.160, 43.500], ["M9", 181.160, 45.500],
    ["M9", 181.160, 79.500], ["M9", 181.160, 81.500], ["M9", 181.160, 83.500], ["M9", 181.160, 85.500], ["M9", 181.160, 87.500], ["M9", 181.160, 89.500], ["M9", 181.160, 91.500], ["M9", 181.160, 93.500], ["M9", 181.160, 95.500],
    ["M9", 181.160, 129.500], ["M9", 181.160, 131.500], ["M9", 181.160, 133.500], ["M9", 181.160, 135.500], ["M9", 181.160, 137.500], ["M9", 181.160, 139.500], ["M9", 181.160, 141.500], ["M9", 181.160, 143.500], ["M9", 181.160, 145.500],
    ["M9", 231.160, 29.500], ["M9", 231.160, 31.500], ["M9", 231.160, 33.500], ["M9", 231.160, 35.500], ["M9", 231.160, 37.500], ["M9", 231.160, 39.500], ["M9", 231.160, 41.500], ["M9", 231.160, 43.500], ["M9", 231.160, 45.500],
    ["M9", 231.160, 79.500], ["M9", 231.160, 81.500], ["M9", 231.160, 83.500], ["M9", 231.160, 85.500], ["M9", 231.160, 87.500], ["M9", 231.160, 89.500], ["M9", 231.160, 91.500], ["M9", 231.160, 93.500], ["M9", 231.160, 95.500],
    ["M9", 231.160, 129.500], ["M9", 231.160, 131.500], ["M9", 231.160, 133.500], ["M9", 231.160, 135.500], ["M9", 231.160, 137.500], ["M9", 231.160, 139.500], ["M9", 231.160, 141.500], ["M9", 231.160, 143.500], ["M9", 231.160, 145.500],
    ["M9", 281.160, 29.500], ["M9", 281.160, 31.500], ["M9", 281.160, 33.500], ["M9", 281.160, 35.500], ["M9", 281.160, 37.500], ["M9", 281.160, 39.500], ["M9", 281.160, 41.500], ["M9", 281.160, 43.500], ["M9", 281.160, 45.500],
    ["M9", 281.160, 79.500], ["M9", 281.160, 81.500], ["M9", 281.160, 83.500], ["M9", 281.160, 85.500], ["M9", 281.160, 87.500], ["M9", 281.160, 89.500], ["M9", 281.160, 91.500], ["M9", 281.160, 93.500], ["M9", 281.160, 95.500],
    ["M9", 281.160, 129.500], ["M9", 281.160, 131.500], ["M9", 281.160, 133.500], ["M9", 281.160, 135.500], ["M9", 281.160, 137.500], ["M9", 281.160, 139.500], ["M9", 281.160, 141.500], ["M9", 281.160, 143.500], ["M9", 281.160, 145.500],
]
# bump sources: end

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

# The reciprocal's carry-save remainder registers hold constant and shifted
# bits that synthesis drops or renames, so they have no one-to-one partner in
# the netlist. The equivalence proof of the stitched netlist against the RTL
# covers them.
[[retimed]]
registers = ["u_recip.stage_carry*"]
reason    = "synthesis drops the constant bits of the carry-save remainder and renumbers the rest"

# A metal-only change keeps the base layers of the routed base: the same
# cells in the same places, fill and taps included, with the pins and the
# outline. Only connections and wires change.
[frozen]
start  = "$base/layout/finish.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change may move connections and wires, never a cell"
