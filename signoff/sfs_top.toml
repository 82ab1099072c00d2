# Subframe sequencer top-level sign-off
include = "signoff/sfs_top.limits.toml"
name = "sfs_top-$rev"
design = "designs/sfs_top-$rev.json"

[vars]
rev = "a"

[files]
synth = "build/sfs_top-$rev/1_synth.v"
odb = "build/sfs_top-$rev/6_final.odb"
gds = "build/sfs_top-$rev/6_final.gds"

# Port budgets in the mode that the locked limits leave open
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.093]
output_ns = [0.0, 0.093]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tgt_*"
modes = ["shift"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.463]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sfs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_top.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sfs_slice"
lef = "build/sfs_slice-$rev/sfs_slice.lef"
gds = "build/sfs_slice-$rev/6_final.gds"
lib = { slow = "build/sfs_slice-$rev/sfs_slice_SS.lib", typical = "build/sfs_slice-$rev/sfs_slice_TT.lib", fast = "build/sfs_slice-$rev/sfs_slice_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the four top chains after synthesis"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address and the registers are 32-bit words, so the two byte-select bits are ignored, as the interface description states"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously outside and reach the logic only through two-stage synchronizers, rst_n into clk and presetn into pclk and clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight from the pins and holds them while the chains shift"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.request_reg"]
reason = "four-phase request from pclk, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.acknowledge_reg", "u_control.u_config_crossing.config_lost_reg"]
reason = "acknowledge and lost-configuration flag from clk, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["cfg_*"]
reason = "the configuration crossing's output words (flattened to the names of the nets they drive, cfg_*) are loaded when a transfer starts and held while the request is high, and the core copies them only while the synchronized request offers them"

# Status snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status_crossing.request_reg"]
reason = "snapshot request from pclk, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status_crossing.acknowledge_reg"]
reason = "snapshot acknowledge from clk, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_crossing.*_hold*"]
reason = "the snapshot is captured before the acknowledge rises and held until the next request, and the APB side copies it only on the synchronized acknowledge"

# Activity for power
[power]
workload = "test=workload"
