# Subframe sequencer slice sign-off
# Each revision adds the exceptions that only it has
include = ["signoff/sfs_slice.limits.toml", "signoff/sfs_slice-$rev.allow.toml"]
name = "sfs_slice-$rev"
design = "designs/sfs_slice-$rev.json"

[vars]
rev = "a"

[files]
synth = "build/sfs_slice-$rev/1_synth.v"
odb = "build/sfs_slice-$rev/6_final.odb"
gds = "build/sfs_slice-$rev/6_final.gds"

# Port budgets, from the top's wires (see the constraints guide)
[[timing.port]]
name = "in_valid"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_data*"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_exp*"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_tag*"
input_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in_phase of slices 0 and 1 comes from the random-phase lane mux in the
# spine, and the top holds it for 10 ps after the mean clock arrival
[[timing.port]]
name = "in_phase*"
input_ns = [0.010, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tgt_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_index"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sum_*"
output_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sfs_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_slice.sdc"]

# Store macros
[[macro]]
name = "fakeram_256x128"

# Target macros, which the top-level bench around the slice needs
[[macro]]
name = "fakeram7_256x256"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the three chains after synthesis"

# Structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer of its own, since its reset comes from the top's synchronizer, so scan_mode has nothing to bypass; the pin keeps the scan interface of every partition alike"

# Activity for power, from the top-level bench
[power]
workload = "test=workload"
