include = "signoff/smu_slice.limits.toml"
design = "designs/smu_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# budgets after the one rebudget from flat timing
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
sdc = ["constraints/smu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_slice_shift.sdc"]

# release 1.2: the slice's RTL is unchanged, so its netlist is release
# 1.1's, and the layout is the ECO's
[files]
synth = "build/smu_slice/synth.v"
odb = "build/eco/smu_slice/final.odb"
gds = "build/eco/smu_slice/final.gds"

# Release 1.2 adds spare groups to release 1.1's routed slice, whose
# function does not change. The logic check counts the spare flops as added
# registers, so they are its only exception.
[frozen]
start = "build/smu_slice/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
except = ["spare_*_dff_*"]
reason = "the spare flops are new registers with their data inputs tied and no load, left for changes in metal alone"

# scan is stitched after placement; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# the project's own checks, each on one damaged input in a copy of the build

# a bank's VDD pin taken off its net in the placed slice
[[fault]]
name = "bank_supply_open"
build = "openroad -no_init -exit -threads 1 tests/faults/bank_supply_open.tcl"
command = "make ci-place OPENROAD='openroad -no_init -exit -threads 1'"
says = "/VDD is not on a POWER net"
needs = ["build/smu_slice/synth.v", "build/smu_slice/floorplan.odb", "build/smu_slice/pins.odb", "build/smu_slice/pdn.odb", "build/smu_slice/scan.odb", "build/smu_slice/place.odb"]
release = true

# bank 2 turned to R0, so its pins face away from its channel
[[fault]]
name = "bank_flipped"
build = "openroad -no_init -exit -threads 1 tests/faults/bank_flipped.tcl"
command = "make check-floorplan OPENROAD='openroad -no_init -exit -threads 1'"
says = "is R0, R0, not MY, R0"
needs = ["build/smu_slice/synth.v", "build/smu_slice/floorplan.odb", "build/smu_slice/pins.odb", "build/smu_slice/pdn.odb", "build/smu_slice/scan.odb", "build/smu_slice/place.odb", "build/smu_slice/repair.odb"]
release = true

# one scan flop's enable tied low in release 1.2's routed netlist, which only the shift sees
[[fault]]
name = "scan_enable_low"
build = "bash tests/faults/scan_enable_low.sh"
command = "make scan-shift DB=build/eco/smu_slice/final.v SCAN_SHIFT_OUT=build/scan_shift/smu_slice"
says = ": FAIL: stage"
needs = ["build/eco/smu_slice/final.v"]
release = true

# every logic cell of release 1.2's routed slice swapped to SLVT
[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -exit -threads 1 tests/faults/slvt_everywhere.tcl"
command = "make targets LEVEL=smu_slice DB=build/eco/smu_slice/final.odb"
says = "SLVT share 100.0% over 25%"
needs = ["build/eco/smu_slice/final.odb"]
release = true

# a clock-path slew limit of 20 ps, which release 1.2's slice clock tree cannot meet
[[fault]]
name = "clock_slew_limit"
patch = "tests/faults/clock_slew_limit.patch"
command = "make clock-tree LEVEL=smu_slice"
says = "limits violated"
needs = ["build/eco/smu_slice/final.odb", "build/eco/smu_slice/final.spef"]
release = true

# the VDD straps of M6 across the lower bank row taken out of release 1.2's routed slice
[[fault]]
name = "slice_straps_cut"
build = "openroad -no_init -exit -threads 1 tests/faults/slice_straps_cut.tcl"
command = "make ir-drop"
says = "ir-drop: FAIL: VDD"
needs = ["build/eco/smu_slice/final.odb", "build/eco/smu_slice/final.spef"]
release = true
