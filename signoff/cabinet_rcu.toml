include = "signoff/cabinet_rcu.limits.toml"
design = "design.json"

[files]
synth = "build/cabinet_rcu/results/1_2_yosys.v"
odb = "build/cabinet_rcu/results/6_final.odb"
gds = "build/cabinet_rcu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cabinet_rcu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cabinet_rcu/shift.sdc"]

[[macro]]
name = "rcu_slice"
lef = "build/rcu_slice/views/rcu_slice.lef"
gds = "build/rcu_slice/results/6_final.gds"
lib = { slow = "build/rcu_slice/views/rcu_slice_SS.lib", typical = "build/rcu_slice/views/rcu_slice_TT.lib", fast = "build/rcu_slice/views/rcu_slice_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan ports share the return ports' budgets in func, and every port gets the shift budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
