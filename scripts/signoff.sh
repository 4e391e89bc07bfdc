#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff_logs
source scripts/steps.sh

# only SIGNOFF PASS counts; an OPEN verdict exits 0 but signs off nothing
signed_off() {
  signoff run "$@" && tail -n 1 "$STEP_LOGS/$name.log" | grep -q "SIGNOFF PASS"
}

# A run records its figures in runs/signoff.csv unless SIGNOFF_FLAGS says
# otherwise: SIGNOFF_FLAGS= compares them with the record, and
# SIGNOFF_FLAGS=--release adds the release bars.
flags=${SIGNOFF_FLAGS---record}
name=slice_signoff
step $name signed_off signoff/smu_slice.toml $flags -j 8 --out build/signoff/smu_slice
name=top_signoff
step $name signed_off signoff/erodium_smu.toml $flags -j 8 --out build/signoff/erodium_smu

# the project's own checks on release 1.2's slice and release 1.2.1's top
step handoff_constraints make check-handoff-sdc
step slice_scan_shift make scan-shift DB=build/eco/smu_slice/final.odb SCAN_SHIFT_OUT=build/scan_shift/smu_slice
step top_scan_shift make scan-shift DB=build/metal/erodium_smu/final.odb SCAN_SHIFT_OUT=build/scan_shift/erodium_smu
step four_state make four-state
step slice_ir_drop make ir-drop
step top_ir_drop make ir-drop LEVEL=erodium_smu
step flat_timing make flat-results
step slice_targets make targets LEVEL=smu_slice DB=build/eco/smu_slice/final.odb
step top_targets make targets LEVEL=erodium_smu DB=build/metal/erodium_smu/final.odb
step slice_clock_tree make clock-tree LEVEL=smu_slice
step top_clock_tree make clock-tree LEVEL=erodium_smu
step slice_spares make check-spares LEVEL=smu_slice
step top_spares make check-spares LEVEL=erodium_smu
step identification make check-identification
step bump_list make check-bumps
step top_floorplan make check-top-floorplan
step reset_race make reset-race

# speed grade 1200: sign-off at both levels, then the own checks in the
# grade's copy of the checkout, on its layouts
name=grade_slice_signoff
step $name signed_off signoff/smu_slice_1200.toml $flags -j 8 --out build/signoff/smu_slice_1200
name=grade_top_signoff
step $name signed_off signoff/erodium_smu_1200.toml $flags -j 8 --out build/signoff/erodium_smu_1200

grade() {
  GIT_DIR=$PWD/.git GIT_WORK_TREE=$PWD make --no-print-directory -C build/grade_1200/source LAYOUTS=build "$@"
}
step release_inputs make check-release-inputs
step grade_bench make check-grade-bench
step grade_handoff_constraints make check-handoff-sdc HANDOFF=build/grade_1200/handoff HANDOFF_CHECK=build/grade_1200/handoff_check
step grade_slice_scan_shift grade scan-shift DB=build/smu_slice/final.odb SCAN_SHIFT_OUT=build/scan_shift/smu_slice
step grade_top_scan_shift grade scan-shift DB=build/erodium_smu/final.odb SCAN_SHIFT_OUT=build/scan_shift/erodium_smu
step grade_four_state grade four-state FOUR_STATE_FILES="$(make --no-print-directory -s grade-four-state-files)"
step grade_reset_race grade reset-race RESET_RACE_FILES="$(make --no-print-directory -s grade-four-state-files)"
step grade_slice_ir_drop grade ir-drop
step grade_top_ir_drop grade ir-drop LEVEL=erodium_smu
step grade_flat_timing grade flat-results
step grade_slice_targets grade targets LEVEL=smu_slice
step grade_top_targets grade targets LEVEL=erodium_smu
step grade_slice_clock_tree grade clock-tree LEVEL=smu_slice
step grade_top_clock_tree grade clock-tree LEVEL=erodium_smu
step grade_slice_spares grade check-spares LEVEL=smu_slice
step grade_top_spares grade check-spares LEVEL=erodium_smu
step grade_identification grade check-identification IDENTIFICATION_PACKAGE=rtl/smu_pkg.sv
step grade_bump_list grade check-bumps
step grade_top_floorplan grade check-top-floorplan

finish
