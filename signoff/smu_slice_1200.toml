include = "signoff/smu_slice_1200.limits.toml"
design = "designs/smu_slice_1200.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# budgets after the one rebudget from the grade's flat timing
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.005, 0.405]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.010, 0.305]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.250]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.010, 0.450]

[[timing.port]]
name = "west_in"
modes = ["func"]
input_ns = [0.015, 0.655]

[[timing.port]]
name = "east_in"
modes = ["func"]
input_ns = [0.020, 0.665]

[[timing.port]]
name = "west_out"
modes = ["func"]
output_ns = [-0.020, 0.630]

[[timing.port]]
name = "east_out"
modes = ["func"]
output_ns = [-0.020, 0.615]

# scan ports in functional mode, budgeted as the slot inputs and stencil outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.005, 0.405]
output_ns = [-0.010, 0.450]

# shift: 4.0 ns on every port, with the functional hold budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [-0.010, 4.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.010, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.010, 4.0]

[[timing.port]]
name = "west_in"
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = "west_out"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "east_out"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[mode]]
name = "func"
sdc = ["grade_1200/constraints/smu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1200/constraints/smu_slice_shift.sdc"]

# speed grade 1200: the slice synthesised at 0.833 ns and laid out anew
[files]
synth = "build/grade_1200/smu_slice/synth.v"
odb = "build/grade_1200/smu_slice/final.odb"
gds = "build/grade_1200/smu_slice/final.gds"

# A drop-in for release 1.2.1's slice, which is release 1.2's: the same
# ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco/smu_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# scan is stitched after placement; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
