include = "signoff/smu_slice_h128.limits.toml"
design = "designs/smu_slice_h128.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["h128/sim/fakeregfile_64x64.sv"]

# budgets after the derivative's one rebudget from its first flat timing
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.010, 0.260]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.005, 0.340]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.015, 0.510]

[[timing.port]]
name = "west_in"
modes = ["func"]
input_ns = [0.025, 0.715]

[[timing.port]]
name = "east_in"
modes = ["func"]
input_ns = [0.025, 0.730]

[[timing.port]]
name = "west_out"
modes = ["func"]
output_ns = [-0.035, 0.695]

[[timing.port]]
name = "east_out"
modes = ["func"]
output_ns = [-0.035, 0.685]

# scan ports in functional mode, budgeted as the slot inputs and stencil outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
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
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [-0.010, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.005, 4.0]

[[timing.port]]
name = "west_out"
modes = ["shift"]
output_ns = [-0.035, 4.0]

[[timing.port]]
name = "east_out"
modes = ["shift"]
output_ns = [-0.035, 4.0]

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

# the project's own checks, each on one damaged input in a copy of the build

# scan_in[0] moved into the empty eighth in_row slot of the routed slice, as
# an even spread of the seven in_row pins would put it
[[fault]]
name = "slice_pin_moved"
build = "openroad -no_init -exit -threads 1 tests/faults/h128_slice_pin_moved.tcl"
command = "make check-h128-slice-pins"
says = "pins of smu_slice are not at release 1.2.1's place"
needs = ["build/h128/smu_slice/final.odb", "build/eco/smu_slice/final.odb"]
release = true

# the slice's width set to what release 1.2.1's 1:2 aspect gives the
# derivative's cell area
[[fault]]
name = "slice_width"
patch = "tests/faults/h128_slice_width.patch"
build = "make h128-source"
command = "make -C build/h128/source check-floorplan OPENROAD='openroad -no_init -exit -threads 1'"
says = "not 58.212 um wide"
needs = ["build/h128/smu_slice/synth.v", "build/h128/smu_slice/synth_stat.txt"]
release = true
