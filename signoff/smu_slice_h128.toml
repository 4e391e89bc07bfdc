include = "signoff/smu_slice_h128.limits.toml"
design = "designs/smu_slice_h128.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["h128/sim/fakeregfile_64x64.sv"]

# release 1.2.1's budgets, the start of the derivative's one rebudget
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.010, 0.475]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.010, 0.350]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.020, 0.320]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.015, 0.510]

[[timing.port]]
name = "west_in"
modes = ["func"]
input_ns = [0.025, 0.695]

[[timing.port]]
name = "east_in"
modes = ["func"]
input_ns = [0.025, 0.710]

[[timing.port]]
name = "west_out"
modes = ["func"]
output_ns = [-0.025, 0.715]

[[timing.port]]
name = "east_out"
modes = ["func"]
output_ns = [-0.030, 0.700]

# scan ports in functional mode, budgeted as the slot inputs and stencil outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.010, 0.475]
output_ns = [-0.015, 0.510]

# shift: 4.0 ns on every port, with the functional hold budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [-0.010, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [-0.010, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.010, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.020, 4.0]

[[timing.port]]
name = "west_out"
modes = ["shift"]
output_ns = [-0.025, 4.0]

[[timing.port]]
name = "east_out"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[mode]]
name = "func"
sdc = ["h128/constraints/smu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["h128/constraints/smu_slice_shift.sdc"]

# release 1.2: the slice's RTL is unchanged, so its netlist is release
# 1.1's, and the layout is the ECO's
[files]
synth = "build/h128/smu_slice/synth.v"
odb = "build/h128/smu_slice/final.odb"
gds = "build/h128/smu_slice/final.gds"

# scan is stitched after placement; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
