# ----------------------------------------------------------------------
# huanuco_irt_eco1.toml : sign-off of the alert reason change order
# ----------------------------------------------------------------------

# The block's configuration names the frozen RTL and build, and a key set
# twice by includes is an error, so this file includes only the locked
# limits and the feed points and writes the block's entries again.
include  = ["signoff/huanuco_irt.limits.toml", "signoff/bumps.toml"]
design   = "eco/design.json"
patience = 4

# The start is the release run's build folder (-D build=NAME), and the
# change order's stages write build/NAME/eco1. The design file names
# the patched sources in build/eco1_src, which serve every build folder.
[vars]
build = "flow"

[files]
synth = "build/$build/eco1/1_synth.v"
odb   = "build/$build/eco1/final.odb"
gds   = "build/$build/eco1/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's fakeram model ORs each write into the old word, and the
# fakeregfile model has other pins than its LEF, so both use own models.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Crossings and inserted logic
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each followed by a two-stage synchronizer on clk"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ----------------------------------------------------------------------
# Unused and constant pins
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "event_data[79]", "event_data[80]", "event_data[81]", "event_data[82]", "event_data[83]", "event_data[84]",
    "event_data[86]", "event_data[87]", "event_data[88]", "event_data[89]", "event_data[90]", "event_data[91]",
    "event_data[92]", "event_data[93]", "event_data[94]", "event_data[95]", "event_data[96]", "event_data[97]",
    "event_data[98]", "event_data[99]", "event_data[100]", "event_data[101]", "event_data[102]", "event_data[103]",
    "event_data[104]", "event_data[105]", "event_data[106]", "event_data[107]", "event_data[108]", "event_data[109]",
    "event_data[110]", "event_data[111]", "event_data[112]", "event_data[113]", "event_data[114]", "event_data[115]",
    "event_data[116]", "event_data[117]", "event_data[118]", "event_data[119]", "event_data[120]", "event_data[121]",
    "event_data[122]", "event_data[123]", "event_data[124]", "event_data[125]", "event_data[126]", "event_data[127]",
]
reason = "event bits 127 to 86 are reserved, and bits 84 to 79 are timestamp bits above time[25], which no unit uses"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the control registers are 32-bit words on word addresses, so the byte offset is ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access, mapped or not, completes with an OKAY response (00)"

# ----------------------------------------------------------------------
# Ports the locked limits leave out
# ----------------------------------------------------------------------

# ctrl_phase goes to the master's enable logic on the core clock
[[timing.port]]
name      = "ctrl_phase"
modes     = ["func"]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan pins carry no functional data, but keep a budget in func
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock, resets and static test pins
[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "*rst_n"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "test_mode"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in shift mode, against the 10 ns scan clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Change order
# ----------------------------------------------------------------------

[frozen]
start  = "build/$build/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_update/result_refill_add$_SDFF_PP0_", "u_infer/infer_refill_add$_DFF_P_", "u_infer/formed_data[3]$_SDFF_PP0_",
    "u_alert_queue/_3133_", "u_infer/_1387_", "u_infer/_1387__290",
]
reason = "the three registers of the refill-by-add flag are new and join existing clock leaves; the old bit 3 input of the alert queue (an AO21, a buffer and a tie cell) has no load once the new cone drives it and is removed"

# The cone comparison before the change order estimated 8 cells and 13
# nets (record of release 1.4), and the bars are twice that
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "nets_rerouted"
max    = 26

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/huanuco_irt.lef"
built     = "build/$build/eco1/views/huanuco_irt.lef"

[[rebuilt]]
committed = "views/eco1/huanuco_irt_*.lib"
built     = "build/$build/eco1/views/huanuco_irt_*.lib"
