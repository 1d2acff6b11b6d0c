# Duiker-LU release 1.2 sign-off configuration: the functional ECO

include = "signoff/duiker_lu_eco.limits.toml"
name    = "duiker_lu_eco"
design  = "build/eco/src/design.json"

# lite_clk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "lite_clk"]]

# The patched RTL and benches stand in the copy that make applies the
# patches of eco/ to. files.synth is the netlist of the patched copy, whose
# new and changed cones the ECO took into the final database of release 1.1.
[files]
synth = "build/eco/synth/duiker_lu.v"
def   = "build/eco/layout/finish.def"
gds   = "build/eco/views/duiker_lu.gds"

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
files    = ["build/eco/src/tb/fakeram_256x128.v", "build/eco/src/tb/duiker_lu_tb.sv",
            "build/eco/src/tb/duiker_lu_port_checks.sv"]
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
    ["M9", 68.660, 4.500], ["M9", 68.660, 6.500], ["M9", 68.660, 8.500], ["M9", 68.660, 10.500], ["M9", 68.660, 12.500], ["M9", 68.660, 14.500], ["M9", 68.660, 16.500], ["M9", 68.660, 18.500], ["M9", 68.660, 20.500],
    ["M9", 68.660, 54.500], ["M9", 68.660, 56.500], ["M9", 68.660, 58.500], ["M9", 68.660, 60.500], ["M9", 68.660, 62.500], ["M9", 68.660, 64.500], ["M9", 68.660, 66.500], ["M9", 68.660, 68.500], ["M9", 68.660, 70.500],
    ["M9", 68.660, 104.500], ["M9", 68.660, 106.500], ["M9", 68.660, 108.500], ["M9", 68.660, 110.500], ["M9", 68.660, 112.500], ["M9", 68.660, 114.500], ["M9", 68.660, 116.500], ["M9", 68.660, 118.500], ["M9", 68.660, 120.500],
    ["M9", 118.660, 4.500], ["M9", 118.660, 6.500], ["M9", 118.660, 8.500], ["M9", 118.660, 10.500], ["M9", 118.660, 12.500], ["M9", 118.660, 14.500], ["M9", 118.660, 16.500], ["M9", 118.660, 18.500], ["M9", 118.660, 20.500],
    ["M9", 118.660, 54.500], ["M9", 118.660, 56.500], ["M9", 118.660, 58.500], ["M9", 118.660, 60.500], ["M9", 118.660, 62.500], ["M9", 118.660, 64.500], ["M9", 118.660, 66.500], ["M9", 118.660, 68.500], ["M9", 118.660, 70.500],
    ["M9", 118.660, 104.500], ["M9", 118.660, 106.500], ["M9", 118.660, 108.500], ["M9", 118.660, 110.500], ["M9", 118.660, 112.500], ["M9", 118.660, 114.500], ["M9", 118.660, 116.500], ["M9", 118.660, 118.500], ["M9", 118.660, 120.500],
    ["M9", 168.660, 4.500], ["M9", 168.660, 6.500], ["M9", 168.660, 8.500], ["M9", 168.660, 10.500], ["M9", 168.660, 12.500], ["M9", 168.660, 14.500], ["M9", 168.660, 16.500], ["M9", 168.660, 18.500], ["M9", 168.660, 20.500],
    ["M9", 168.660, 54.500], ["M9", 168.660, 56.500], ["M9", 168.660, 58.500], ["M9", 168.660, 60.500], ["M9", 168.660, 62.500], ["M9", 168.660, 64.500], ["M9", 168.660, 66.500], ["M9", 168.660, 68.500], ["M9", 168.660, 70.500],
    ["M9", 168.660, 104.500], ["M9", 168.660, 106.500], ["M9", 168.660, 108.500], ["M9", 168.660, 110.500], ["M9", 168.660, 112.500], ["M9", 168.660, 114.500], ["M9", 168.660, 116.500], ["M9", 168.660, 118.500], ["M9", 168.660, 120.500],
    ["M9", 218.660, 4.500], ["M9", 218.660, 6.500], ["M9", 218.660, 8.500], ["M9", 218.660, 10.500], ["M9", 218.660, 12.500], ["M9", 218.660, 14.500], ["M9", 218.660, 16.500], ["M9", 218.660, 18.500], ["M9", 218.660, 20.500],
    ["M9", 218.660, 54.500], ["M9", 218.660, 56.500], ["M9", 218.660, 58.500], ["M9", 218.660, 60.500], ["M9", 218.660, 62.500], ["M9", 218.660, 64.500], ["M9", 218.660, 66.500], ["M9", 218.660, 68.500], ["M9", 218.660, 70.500],
    ["M9", 218.660, 104.500], ["M9", 218.660, 106.500], ["M9", 218.660, 108.500], ["M9", 218.660, 110.500], ["M9", 218.660, 112.500], ["M9", 218.660, 114.500], ["M9", 218.660, 116.500], ["M9", 218.660, 118.500], ["M9", 218.660, 120.500],
    ["M9", 268.660, 4.500], ["M9", 268.660, 6.500], ["M9", 268.660, 8.500], ["M9", 268.660, 10.500], ["M9", 268.660, 12.500], ["M9", 268.660, 14.500], ["M9", 268.660, 16.500], ["M9", 268.660, 18.500], ["M9", 268.660, 20.500],
    ["M9", 268.660, 54.500], ["M9", 268.660, 56.500], ["M9", 268.660, 58.500], ["M9", 268.660, 60.500], ["M9", 268.660, 62.500], ["M9", 268.660, 64.500], ["M9", 268.660, 66.500], ["M9", 268.660, 68.500], ["M9", 268.660, 70.500],
    ["M9", 268.660, 104.500], ["M9", 268.660, 106.500], ["M9", 268.660, 108.500], ["M9", 268.660, 110.500], ["M9", 268.660, 112.500], ["M9", 268.660, 114.500], ["M9", 268.660, 116.500], ["M9", 268.660, 118.500], ["M9", 268.660, 120.500],
]
sources.VSS = [
    ["M9", 31.160, 29.500], ["M9", 31.160, 31.500], ["M9", 31.160, 33.500], ["M9", 31.160, 35.500], ["M9", 31.160, 37.500], ["M9", 31.160, 39.500], ["M9", 31.160, 41.500], ["M9", 31.160, 43.500], ["M9", 31.160, 45.500],
    ["M9", 31.160, 79.500], ["M9", 31.160, 81.500], ["M9", 31.160, 83.500], ["M9", 31.160, 85.500], ["M9", 31.160, 87.500], ["M9", 31.160, 89.500], ["M9", 31.160, 91.500], ["M9", 31.160, 93.500], ["M9", 31.160, 95.500],
    ["M9", 31.160, 129.500], ["M9", 31.160, 131.500], ["M9", 31.160, 133.500], ["M9", 31.160, 135.500], ["M9", 31.160, 137.500], ["M9", 31.160, 139.500],
    ["M9", 81.160, 29.500], ["M9", 81.160, 31.500], ["M9", 81.160, 33.500], ["M9", 81.160, 35.500], ["M9", 81.160, 37.500], ["M9", 81.160, 39.500], ["M9", 81.160, 41.500], ["M9", 81.160, 43.500], ["M9", 81.160, 45.500],
    ["M9", 81.160, 79.500], ["M9", 81.160, 81.500], ["M9", 81.160, 83.500], ["M9", 81.160, 85.500], ["M9", 81.160, 87.500], ["M9", 81.160, 89.500], ["M9", 81.160, 91.500], ["M9", 81.160, 93.500], ["M9", 81.160, 95.500],
    ["M9", 81.160, 129.500], ["M9", 81.160, 131.500], ["M9", 81.160, 133.500], ["M9", 81.160, 135.500], ["M9", 81.160, 137.500], ["M9", 81.160, 139.500],
    ["M9", 131.160, 29.500], ["M9", 131.160, 31.500], ["M9", 131.160, 33.500], ["M9", 131.160, 35.500], ["M9", 131.160, 37.500], ["M9", 131.160, 39.500], ["M9", 131.160, 41.500], ["M9", 131.160, 43.500], ["M9", 131.160, 45.500],
    ["M9", 131.160, 79.500], ["M9", 131.160, 81.500], ["M9", 131.160, 83.500], ["M9", 131.160, 85.500], ["M9", 131.160, 87.500], ["M9", 131.160, 89.500], ["M9", 131.160, 91.500], ["M9", 131.160, 93.500], ["M9", 131.160, 95.500],
    ["M9", 131.160, 129.500], ["M9", 131.160, 131.500], ["M9", 131.160, 133.500], ["M9", 131.160, 135.500], ["M9", 131.160, 137.500], ["M9", 131.160, 139.500],
    ["M9", 181.160, 29.500], ["M9", 181.160, 31.500], ["M9", 181.160, 33.500], ["M9", 181.160, 35.500], ["M9", 181.160, 37.500], ["M9", 181.160, 39.500], ["M9", 181.160, 41.500], ["M9", 181.160, 43.500], ["M9", 181.160, 45.500],
    ["M9", 181.160, 79.500], ["M9", 181.160, 81.500], ["M9", 181.160, 83.500], ["M9", 181.160, 85.500], ["M9", 181.160, 87.500], ["M9", 181.160, 89.500], ["M9", 181.160, 91.500], ["M9", 181.160, 93.500], ["M9", 181.160, 95.500],
    ["M9", 181.160, 129.500], ["M9", 181.160, 131.500], ["M9", 181.160, 133.500], ["M9", 181.160, 135.500], ["M9", 181.160, 137.500], ["M9", 181.160, 139.500],
    ["M9", 231.160, 29.500], ["M9", 231.160, 31.500], ["M9", 231.160, 33.500], ["M9", 231.160, 35.500], ["M9", 231.160, 37.500], ["M9", 231.160, 39.500], ["M9", 231.160, 41.500], ["M9", 231.160, 43.500], ["M9", 231.160, 45.500],
    ["M9", 231.160, 79.500], ["M9", 231.160, 81.500], ["M9", 231.160, 83.500], ["M9", 231.160, 85.500], ["M9", 231.160, 87.500], ["M9", 231.160, 89.500], ["M9", 231.160, 91.500], ["M9", 231.160, 93.500], ["M9", 231.160, 95.500],
    ["M9", 231.160, 129.500], ["M9", 231.160, 131.500], ["M9", 231.160, 133.500], ["M9", 231.160, 135.500], ["M9", 231.160, 137.500], ["M9", 231.160, 139.500],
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

# The ECO keeps the signed-off layout of release 1.1: its ports, pins and
# their order, the outline and every start cell where it stands. The cells
# that it removed drove only the old read multiplexer, and the clock sinks
# that it added are the new registers and their gates.
# frozen except: begin, written by eco/frozen_except.py from the ECO's record
[frozen]
start  = "build/layout/finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_070228_", "_070233_", "_070235_", "_070236_", "_070258_", "_070287_", "_070295_", "_070297_",
    "_070311_", "_070471_", "_070472_", "_070473_", "_070474_", "_070475_", "_070551_", "_070552_",
    "_070553_", "_070554_", "_070555_", "_070556_", "_070557_", "_070558_", "_070559_", "_070560_",
    "_070561_", "_070562_", "_070563_", "_070564_", "_070565_", "_070566_", "_070567_", "_070568_",
    "_070569_", "_070575_", "_070576_", "_070577_", "_070578_", "_070579_", "_070580_", "_070607_",
    "_070623_", "_070625_", "_070626_", "_070627_", "_070628_", "_070629_", "_070630_", "_070631_",
    "_070632_", "_070697_", "_070698_", "_070699_", "_070705_", "_070706_", "_070707_", "_070710_",
    "_070711_", "_070712_", "_070713_", "_070714_", "_070715_", "_070716_", "_070717_", "_070718_",
    "_070719_", "_070720_", "_070721_", "_070722_", "_070723_", "_070724_", "_070725_", "_070726_",
    "_070727_", "_070728_", "_070729_", "_070730_", "_070731_", "_070732_", "_070733_", "_070734_",
    "_070735_", "_070736_", "_070737_", "_070738_", "_070739_", "_070740_", "_070741_", "_070742_",
    "_070743_", "_070744_", "_070745_", "_070746_", "_070747_", "_070748_", "_070749_", "_070750_",
    "_070751_", "_070752_", "_070753_", "_070754_", "_070755_", "_070756_", "_070757_", "_070762_",
    "_070763_", "_070772_", "_070779_", "_070780_", "_070781_", "_070782_", "_070787_", "_070788_",
    "_070789_", "_070820_", "_070821_", "_070822_", "_070823_", "_070824_", "_070825_", "_070826_",
    "_070827_", "_070828_", "_070829_", "_070830_", "_070831_", "_070832_", "_070833_", "_070834_",
    "_070864_", "_070865_", "_070866_", "_070867_", "_070868_", "_070869_", "_070870_", "_070871_",
    "_070872_", "_070884_", "_070885_", "_070944_", "_070945_", "_070946_", "_070947_", "_070948_",
    "_070949_", "_070950_", "_070951_", "_070952_", "_070953_", "_070954_", "_070955_", "_070956_",
    "_070957_", "_070958_", "_070959_", "_070960_", "_070961_", "_070962_", "_070963_", "_070964_",
    "_070965_", "_070966_", "_070967_", "_070968_", "_070969_", "_070970_", "_070971_", "_070972_",
    "_070973_", "_070974_", "_070975_", "_070976_", "_070977_", "_070978_", "_070979_", "_070980_",
    "_070981_", "_070982_", "_070983_", "_070984_", "_070985_", "_070986_", "_070987_", "_070988_",
    "_070989_", "_070990_", "_070991_", "_070992_", "_070993_", "_071084_", "_082320_", "_082321_",
    "_082347_", "_082352_", "_082354_", "_090482_", "_090483_", "rebuffer6034", "rebuffer7215",
    "rebuffer7253", "rebuffer7254", "rebuffer7255", "rebuffer7289", "rebuffer8445",
    "u_usage.count_high_q[0]$_DFF_P_", "u_usage.count_high_q[10]$_DFF_P_",
    "u_usage.count_high_q[11]$_DFF_P_", "u_usage.count_high_q[12]$_DFF_P_",
    "u_usage.count_high_q[13]$_DFF_P_", "u_usage.count_high_q[14]$_DFF_P_",
    "u_usage.count_high_q[15]$_DFF_P_", "u_usage.count_high_q[16]$_DFF_P_",
    "u_usage.count_high_q[17]$_DFF_P_", "u_usage.count_high_q[18]$_DFF_P_",
    "u_usage.count_high_q[19]$_DFF_P_", "u_usage.count_high_q[1]$_DFF_P_",
    "u_usage.count_high_q[20]$_DFF_P_", "u_usage.count_high_q[21]$_DFF_P_",
    "u_usage.count_high_q[22]$_DFF_P_", "u_usage.count_high_q[23]$_DFF_P_",
    "u_usage.count_high_q[24]$_DFF_P_", "u_usage.count_high_q[25]$_DFF_P_",
    "u_usage.count_high_q[26]$_DFF_P_", "u_usage.count_high_q[27]$_DFF_P_",
    "u_usage.count_high_q[28]$_DFF_P_", "u_usage.count_high_q[29]$_DFF_P_",
    "u_usage.count_high_q[2]$_DFF_P_", "u_usage.count_high_q[30]$_DFF_P_",
    "u_usage.count_high_q[31]$_DFF_P_", "u_usage.count_high_q[3]$_DFF_P_",
    "u_usage.count_high_q[4]$_DFF_P_", "u_usage.count_high_q[5]$_DFF_P_",
    "u_usage.count_high_q[6]$_DFF_P_", "u_usage.count_high_q[7]$_DFF_P_",
    "u_usage.count_high_q[8]$_DFF_P_", "u_usage.count_high_q[9]$_DFF_P_",
    "u_usage.count_low_q[0]$_DFF_P_", "u_usage.count_low_q[10]$_DFF_P_",
    "u_usage.count_low_q[11]$_DFF_P_", "u_usage.count_low_q[12]$_DFF_P_",
    "u_usage.count_low_q[13]$_DFF_P_", "u_usage.count_low_q[14]$_DFF_P_",
    "u_usage.count_low_q[15]$_DFF_P_", "u_usage.count_low_q[16]$_DFF_P_",
    "u_usage.count_low_q[17]$_DFF_P_", "u_usage.count_low_q[18]$_DFF_P_",
    "u_usage.count_low_q[19]$_DFF_P_", "u_usage.count_low_q[1]$_DFF_P_",
    "u_usage.count_low_q[20]$_DFF_P_", "u_usage.count_low_q[21]$_DFF_P_",
    "u_usage.count_low_q[22]$_DFF_P_", "u_usage.count_low_q[23]$_DFF_P_",
    "u_usage.count_low_q[24]$_DFF_P_", "u_usage.count_low_q[25]$_DFF_P_",
    "u_usage.count_low_q[26]$_DFF_P_", "u_usage.count_low_q[27]$_DFF_P_",
    "u_usage.count_low_q[28]$_DFF_P_", "u_usage.count_low_q[29]$_DFF_P_",
    "u_usage.count_low_q[2]$_DFF_P_", "u_usage.count_low_q[30]$_DFF_P_",
    "u_usage.count_low_q[31]$_DFF_P_", "u_usage.count_low_q[3]$_DFF_P_",
    "u_usage.count_low_q[4]$_DFF_P_", "u_usage.count_low_q[5]$_DFF_P_",
    "u_usage.count_low_q[6]$_DFF_P_", "u_usage.count_low_q[7]$_DFF_P_",
    "u_usage.count_low_q[8]$_DFF_P_", "u_usage.count_low_q[9]$_DFF_P_",
    "u_usage.count_step_q[0]$_DFF_P_", "u_usage.count_step_q[1]$_DFF_P_",
    "u_usage.count_step_q[2]$_DFF_P_", "u_usage.count_step_q[3]$_DFF_P_",
    "u_usage.g_counter[0].u_count_high_gate.u_icg", "u_usage.g_counter[0].u_count_low_gate.u_icg",
    "u_usage.g_counter[1].u_count_high_gate.u_icg", "u_usage.g_counter[1].u_count_low_gate.u_icg",
    "u_usage.reset_q$_DFF_P_",
]
reason = "the 204 removed cells drove only the read multiplexer that the ECO rebuilt, and the 73 new clock sinks are the counter registers and their gates"
# frozen except: end

# The change is bounded: at most 1,500 cells added, no start cell moved, and
# the throughput of release 1.1 (run R08) unchanged.
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "bench_lane_cycles_32"
min    = 12117
max    = 12117

[[goal]]
figure = "bench_lane_cycles_8x8"
min    = 1689
max    = 1689

[[goal]]
figure = "bench_mixed_group_cycles"
min    = 7359
max    = 7359
