# Duiker-LU release 1.4 sign-off configuration: the four-lane derivative

include = "signoff/duiker_lu_l4.limits.toml"
name    = "duiker_lu_l4"
design  = "build/l4/src/design.json"

# lite_clk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "lite_clk"]]

# The derivative's RTL and benches stand in the copy that make writes from
# the patched copy of release 1.2 at four lanes (l4/derive.py).
[files]
synth = "build/l4/synth/duiker_lu_l4.v"
def   = "build/l4/layout/finish.def"
gds   = "build/l4/views/duiker_lu_l4.gds"

# Release 1.4 is the spare-cell base of release 1.3's macro: die, core,
# pin shapes and pin order stay those of release 1.3's final layout, which
# make rebuilds from its release commit.
[frozen]
start  = "build/l4_base/finish.def"
keep   = ["pins", "outline"]
reason = "a chip that has placed release 1.3's macro sees the same footprint"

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

# Port rules that the testbench does not check (outputs while valid
# is low and after each reset, AXI4-Lite request and response order), read
# from the signals that the testbench connects to the ports, in all of its
# runs
[[extra_bench]]
top      = "duiker_lu_port_bench"
files    = ["build/l4/src/tb/fakeram_256x128.v", "build/l4/src/tb/duiker_lu_tb.sv",
            "build/l4/src/tb/duiker_lu_port_checks.sv"]
plusargs = ["+test=workload", "+test=orders", "+test=special", "+test=errors",
            "+test=backpressure", "+test=mixed", "+test=reset", "+test=timeout",
            "+test=config", "+test=registers", "+test=random +seed=1", "+test=random +seed=2"]

# Scan is stitched in layout, so the RTL lacks it
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by location after global placement"

# Inputs that no register takes. Registers are word aligned, so the address
# bits [1:0] pick byte lanes, which cfg_wstrb gives. No register is wider
# than 16 bits, so cfg_wdata[31:16] and cfg_wstrb[3:2] reach nothing, and
# in_tuser[7] is reserved.
[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "cfg_wstrb[2]", "cfg_wstrb[3]", "in_tuser[7]"]
reason = "byte offsets of word-aligned registers, write bits above the widest register, and the reserved TUSER bit"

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

# The derivative's outline was frozen at its RTL freeze (run R10): die
# 322.488 x 163.350 um, core 318.168 x 159.030 um.
[[goal]]
figure = "die_area_um2"
max    = 52679
