include = "signoff/cabinet_rcu.limits.toml"
design = "design.json"
# the top reads four slices, its own 60,000 cells and their parasitics
patience = 3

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

# bumps, each fed every 2 um along the M9 strap of its net under its 16 um pad
[power]
sources.VDD = [
  ["M9", 12.089, 2.155],
  ["M9", 12.089, 4.155],
  ["M9", 12.089, 6.155],
  ["M9", 12.089, 8.155],
  ["M9", 12.089, 10.155],
  ["M9", 12.089, 12.155],
  ["M9", 12.089, 14.155],
  ["M9", 76.889, 2.155],
  ["M9", 76.889, 4.155],
  ["M9", 76.889, 6.155],
  ["M9", 76.889, 8.155],
  ["M9", 76.889, 10.155],
  ["M9", 76.889, 12.155],
  ["M9", 76.889, 14.155],
  ["M9", 141.689, 2.155],
  ["M9", 141.689, 4.155],
  ["M9", 141.689, 6.155],
  ["M9", 141.689, 8.155],
  ["M9", 141.689, 10.155],
  ["M9", 141.689, 12.155],
  ["M9", 141.689, 14.155],
  ["M9", 206.489, 2.155],
  ["M9", 206.489, 4.155],
  ["M9", 206.489, 6.155],
  ["M9", 206.489, 8.155],
  ["M9", 206.489, 10.155],
  ["M9", 206.489, 12.155],
  ["M9", 206.489, 14.155],
  ["M9", 271.289, 2.155],
  ["M9", 271.289, 4.155],
  ["M9", 271.289, 6.155],
  ["M9", 271.289, 8.155],
  ["M9", 271.289, 10.155],
  ["M9", 271.289, 12.155],
  ["M9", 271.289, 14.155],
  ["M9", 44.489, 32.555],
  ["M9", 44.489, 34.555],
  ["M9", 44.489, 36.555],
  ["M9", 44.489, 38.555],
  ["M9", 44.489, 40.555],
  ["M9", 44.489, 42.555],
  ["M9", 44.489, 44.555],
  ["M9", 44.489, 46.555],
  ["M9", 109.289, 32.555],
  ["M9", 109.289, 34.555],
  ["M9", 109.289, 36.555],
  ["M9", 109.289, 38.555],
  ["M9", 109.289, 40.555],
  ["M9", 109.289, 42.555],
  ["M9", 109.289, 44.555],
  ["M9", 109.289, 46.555],
  ["M9", 174.089, 32.555],
  ["M9", 174.089, 34.555],
  ["M9", 174.089, 36.555],
  ["M9", 174.089, 38.555],
  ["M9", 174.089, 40.555],
  ["M9", 174.089, 42.555],
  ["M9", 174.089, 44.555],
  ["M9", 174.089, 46.555],
  ["M9", 238.889, 32.555],
  ["M9", 238.889, 34.555],
  ["M9", 238.889, 36.555],
  ["M9", 238.889, 38.555],
  ["M9", 238.889, 40.555],
  ["M9", 238.889, 42.555],
  ["M9", 238.889, 44.555],
  ["M9", 238.889, 46.555],
  ["M9", 12.089, 64.955],
  ["M9", 12.089, 66.955],
  ["M9", 12.089, 68.955],
  ["M9", 12.089, 70.955],
  ["M9", 12.089, 72.955],
  ["M9", 12.089, 74.955],
  ["M9", 12.089, 76.955],
  ["M9", 12.089, 78.955],
  ["M9", 76.889, 64.955],
  ["M9", 76.889, 66.955],
  ["M9", 76.889, 68.955],
  ["M9", 76.889, 70.955],
  ["M9", 76.889, 72.955],
  ["M9", 76.889, 74.955],
  ["M9", 76.889, 76.955],
  ["M9", 76.889, 78.955],
  ["M9", 141.689, 64.955],
  ["M9", 141.689, 66.955],
  ["M9", 141.689, 68.955],
  ["M9", 141.689, 70.955],
  ["M9", 141.689, 72.955],
  ["M9", 141.689, 74.955],
  ["M9", 141.689, 76.955],
  ["M9", 141.689, 78.955],
  ["M9", 206.489, 64.955],
  ["M9", 206.489, 66.955],
  ["M9", 206.489, 68.955],
  ["M9", 206.489, 70.955],
  ["M9", 206.489, 72.955],
  ["M9", 206.489, 74.955],
  ["M9", 206.489, 76.955],
  ["M9", 206.489, 78.955],
  ["M9", 271.289, 64.955],
  ["M9", 271.289, 66.955],
  ["M9", 271.289, 68.955],
  ["M9", 271.289, 70.955],
  ["M9", 271.289, 72.955],
  ["M9", 271.289, 74.955],
  ["M9", 271.289, 76.955],
  ["M9", 271.289, 78.955],
  ["M9", 44.489, 97.355],
  ["M9", 44.489, 99.355],
  ["M9", 44.489, 101.355],
  ["M9", 44.489, 103.355],
  ["M9", 44.489, 105.355],
  ["M9", 44.489, 107.355],
  ["M9", 44.489, 109.355],
  ["M9", 44.489, 111.355],
  ["M9", 109.289, 97.355],
  ["M9", 109.289, 99.355],
  ["M9", 109.289, 101.355],
  ["M9", 109.289, 103.355],
  ["M9", 109.289, 105.355],
  ["M9", 109.289, 107.355],
  ["M9", 109.289, 109.355],
  ["M9", 109.289, 111.355],
  ["M9", 174.089, 97.355],
  ["M9", 174.089, 99.355],
  ["M9", 174.089, 101.355],
  ["M9", 174.089, 103.355],
  ["M9", 174.089, 105.355],
  ["M9", 174.089, 107.355],
  ["M9", 174.089, 109.355],
  ["M9", 174.089, 111.355],
  ["M9", 238.889, 97.355],
  ["M9", 238.889, 99.355],
  ["M9", 238.889, 101.355],
  ["M9", 238.889, 103.355],
  ["M9", 238.889, 105.355],
  ["M9", 238.889, 107.355],
  ["M9", 238.889, 109.355],
  ["M9", 238.889, 111.355],
  ["M9", 12.089, 129.755],
  ["M9", 12.089, 131.755],
  ["M9", 12.089, 133.755],
  ["M9", 12.089, 135.755],
  ["M9", 12.089, 137.755],
  ["M9", 12.089, 139.755],
  ["M9", 12.089, 141.755],
  ["M9", 76.889, 129.755],
  ["M9", 76.889, 131.755],
  ["M9", 76.889, 133.755],
  ["M9", 76.889, 135.755],
  ["M9", 76.889, 137.755],
  ["M9", 76.889, 139.755],
  ["M9", 76.889, 141.755],
  ["M9", 141.689, 129.755],
  ["M9", 141.689, 131.755],
  ["M9", 141.689, 133.755],
  ["M9", 141.689, 135.755],
  ["M9", 141.689, 137.755],
  ["M9", 141.689, 139.755],
  ["M9", 141.689, 141.755],
  ["M9", 206.489, 129.755],
  ["M9", 206.489, 131.755],
  ["M9", 206.489, 133.755],
  ["M9", 206.489, 135.755],
  ["M9", 206.489, 137.755],
  ["M9", 206.489, 139.755],
  ["M9", 206.489, 141.755],
  ["M9", 271.289, 129.755],
  ["M9", 271.289, 131.755],
  ["M9", 271.289, 133.755],
  ["M9", 271.289, 135.755],
  ["M9", 271.289, 137.755],
  ["M9", 271.289, 139.755],
  ["M9", 271.289, 141.755],
]
sources.VSS = [
  ["M9", 47.689, 2.155],
  ["M9", 47.689, 4.155],
  ["M9", 47.689, 6.155],
  ["M9", 47.689, 8.155],
  ["M9", 47.689, 10.155],
  ["M9", 47.689, 12.155],
  ["M9", 47.689, 14.155],
  ["M9", 112.489, 2.155],
  ["M9", 112.489, 4.155],
  ["M9", 112.489, 6.155],
  ["M9", 112.489, 8.155],
  ["M9", 112.489, 10.155],
  ["M9", 112.489, 12.155],
  ["M9", 112.489, 14.155],
  ["M9", 177.289, 2.155],
  ["M9", 177.289, 4.155],
  ["M9", 177.289, 6.155],
  ["M9", 177.289, 8.155],
  ["M9", 177.289, 10.155],
  ["M9", 177.289, 12.155],
  ["M9", 177.289, 14.155],
  ["M9", 242.089, 2.155],
  ["M9", 242.089, 4.155],
  ["M9", 242.089, 6.155],
  ["M9", 242.089, 8.155],
  ["M9", 242.089, 10.155],
  ["M9", 242.089, 12.155],
  ["M9", 242.089, 14.155],
  ["M9", 15.289, 32.555],
  ["M9", 15.289, 34.555],
  ["M9", 15.289, 36.555],
  ["M9", 15.289, 38.555],
  ["M9", 15.289, 40.555],
  ["M9", 15.289, 42.555],
  ["M9", 15.289, 44.555],
  ["M9", 15.289, 46.555],
  ["M9", 80.089, 32.555],
  ["M9", 80.089, 34.555],
  ["M9", 80.089, 36.555],
  ["M9", 80.089, 38.555],
  ["M9", 80.089, 40.555],
  ["M9", 80.089, 42.555],
  ["M9", 80.089, 44.555],
  ["M9", 80.089, 46.555],
  ["M9", 144.889, 32.555],
  ["M9", 144.889, 34.555],
  ["M9", 144.889, 36.555],
  ["M9", 144.889, 38.555],
  ["M9", 144.889, 40.555],
  ["M9", 144.889, 42.555],
  ["M9", 144.889, 44.555],
  ["M9", 144.889, 46.555],
  ["M9", 209.689, 32.555],
  ["M9", 209.689, 34.555],
  ["M9", 209.689, 36.555],
  ["M9", 209.689, 38.555],
  ["M9", 209.689, 40.555],
  ["M9", 209.689, 42.555],
  ["M9", 209.689, 44.555],
  ["M9", 209.689, 46.555],
  ["M9", 274.489, 32.555],
  ["M9", 274.489, 34.555],
  ["M9", 274.489, 36.555],
  ["M9", 274.489, 38.555],
  ["M9", 274.489, 40.555],
  ["M9", 274.489, 42.555],
  ["M9", 274.489, 44.555],
  ["M9", 274.489, 46.555],
  ["M9", 47.689, 64.955],
  ["M9", 47.689, 66.955],
  ["M9", 47.689, 68.955],
  ["M9", 47.689, 70.955],
  ["M9", 47.689, 72.955],
  ["M9", 47.689, 74.955],
  ["M9", 47.689, 76.955],
  ["M9", 47.689, 78.955],
  ["M9", 112.489, 64.955],
  ["M9", 112.489, 66.955],
  ["M9", 112.489, 68.955],
  ["M9", 112.489, 70.955],
  ["M9", 112.489, 72.955],
  ["M9", 112.489, 74.955],
  ["M9", 112.489, 76.955],
  ["M9", 112.489, 78.955],
  ["M9", 177.289, 64.955],
  ["M9", 177.289, 66.955],
  ["M9", 177.289, 68.955],
  ["M9", 177.289, 70.955],
  ["M9", 177.289, 72.955],
  ["M9", 177.289, 74.955],
  ["M9", 177.289, 76.955],
  ["M9", 177.289, 78.955],
  ["M9", 242.089, 64.955],
  ["M9", 242.089, 66.955],
  ["M9", 242.089, 68.955],
  ["M9", 242.089, 70.955],
  ["M9", 242.089, 72.955],
  ["M9", 242.089, 74.955],
  ["M9", 242.089, 76.955],
  ["M9", 242.089, 78.955],
  ["M9", 15.289, 97.355],
  ["M9", 15.289, 99.355],
  ["M9", 15.289, 101.355],
  ["M9", 15.289, 103.355],
  ["M9", 15.289, 105.355],
  ["M9", 15.289, 107.355],
  ["M9", 15.289, 109.355],
  ["M9", 15.289, 111.355],
  ["M9", 80.089, 97.355],
  ["M9", 80.089, 99.355],
  ["M9", 80.089, 101.355],
  ["M9", 80.089, 103.355],
  ["M9", 80.089, 105.355],
  ["M9", 80.089, 107.355],
  ["M9", 80.089, 109.355],
  ["M9", 80.089, 111.355],
  ["M9", 144.889, 97.355],
  ["M9", 144.889, 99.355],
  ["M9", 144.889, 101.355],
  ["M9", 144.889, 103.355],
  ["M9", 144.889, 105.355],
  ["M9", 144.889, 107.355],
  ["M9", 144.889, 109.355],
  ["M9", 144.889, 111.355],
  ["M9", 209.689, 97.355],
  ["M9", 209.689, 99.355],
  ["M9", 209.689, 101.355],
  ["M9", 209.689, 103.355],
  ["M9", 209.689, 105.355],
  ["M9", 209.689, 107.355],
  ["M9", 209.689, 109.355],
  ["M9", 209.689, 111.355],
  ["M9", 274.489, 97.355],
  ["M9", 274.489, 99.355],
  ["M9", 274.489, 101.355],
  ["M9", 274.489, 103.355],
  ["M9", 274.489, 105.355],
  ["M9", 274.489, 107.355],
  ["M9", 274.489, 109.355],
  ["M9", 274.489, 111.355],
  ["M9", 47.689, 129.755],
  ["M9", 47.689, 131.755],
  ["M9", 47.689, 133.755],
  ["M9", 47.689, 135.755],
  ["M9", 47.689, 137.755],
  ["M9", 47.689, 139.755],
  ["M9", 47.689, 141.755],
  ["M9", 112.489, 129.755],
  ["M9", 112.489, 131.755],
  ["M9", 112.489, 133.755],
  ["M9", 112.489, 135.755],
  ["M9", 112.489, 137.755],
  ["M9", 112.489, 139.755],
  ["M9", 112.489, 141.755],
  ["M9", 177.289, 129.755],
  ["M9", 177.289, 131.755],
  ["M9", 177.289, 133.755],
  ["M9", 177.289, 135.755],
  ["M9", 177.289, 137.755],
  ["M9", 177.289, 139.755],
  ["M9", 177.289, 141.755],
  ["M9", 242.089, 129.755],
  ["M9", 242.089, 131.755],
  ["M9", 242.089, 133.755],
  ["M9", 242.089, 135.755],
  ["M9", 242.089, 137.755],
  ["M9", 242.089, 139.755],
  ["M9", 242.089, 141.755],
]
