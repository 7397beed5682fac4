include = "signoff/rcu_slice.limits.toml"
design = "designs/rcu_slice.json"

[files]
synth = "build/rcu_slice/results/1_2_yosys.v"
odb = "build/rcu_slice/results/6_final.odb"
gds = "build/rcu_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcu_slice/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains after global placement"

# The slice's resets are synchronous and its clock gates take scan_en, so scan_mode selects
# nothing inside it. The port stays so that every slice and the top share one scan interface.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no asynchronous reset or clock mux for test mode to bypass"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the slice is tested where it stands, in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# port budgets, set by the top registers right at the slice boundary
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.04, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.04, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "beat_*"
modes = ["func"]
input_ns = [0.04, 0.45]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.15]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 2.0]
output_ns = [0.0, 2.0]

# the reset and the chains keep 20 ps in the shift mode too
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 2.0]
