#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff_logs_h128
source scripts/steps.sh

# only SIGNOFF PASS counts; an OPEN verdict exits 0 but signs off nothing
signed_off() {
  signoff run "$@" && tail -n 1 "$STEP_LOGS/$name.log" | grep -q "SIGNOFF PASS"
}

# the derivative H128: sign-off at both levels, then the own checks in its
# copy of the checkout, on its layouts
flags=${SIGNOFF_FLAGS---record}
name=h128_slice_signoff
step $name signed_off signoff/smu_slice_h128.toml $flags -j 8 --out build/signoff/smu_slice_h128
name=h128_top_signoff
step $name signed_off signoff/erodium_smu_h128.toml $flags -j 8 --out build/signoff/erodium_smu_h128

h128() {
  GIT_DIR=$PWD/.git GIT_WORK_TREE=$PWD make --no-print-directory -C build/h128/source LAYOUTS=build "$@"
}
step release_inputs make check-release-inputs
step h128_bench make check-h128-bench
step h128_handoff_constraints h128 check-handoff-sdc HANDOFF=build/handoff HANDOFF_CHECK=build/handoff_check
step h128_slice_scan_shift h128 scan-shift DB=build/smu_slice/final.odb SCAN_SHIFT_OUT=build/scan_shift/smu_slice
step h128_top_scan_shift h128 scan-shift DB=build/erodium_smu/final.odb SCAN_SHIFT_OUT=build/scan_shift/erodium_smu
step h128_four_state h128 four-state FOUR_STATE_FILES="$(make --no-print-directory -s h128-four-state-files)"
step h128_reset_race h128 reset-race RESET_RACE_FILES="$(make --no-print-directory -s h128-four-state-files)"
step h128_slice_ir_drop h128 ir-drop
step h128_top_ir_drop h128 ir-drop LEVEL=erodium_smu
step h128_flat_timing h128 flat-results
step h128_slice_targets h128 targets LEVEL=smu_slice
step h128_top_targets h128 targets LEVEL=erodium_smu
step h128_slice_clock_tree h128 clock-tree LEVEL=smu_slice
step h128_top_clock_tree h128 clock-tree LEVEL=erodium_smu
step h128_slice_spares h128 check-spares LEVEL=smu_slice
step h128_top_spares h128 check-spares LEVEL=erodium_smu
step h128_identification h128 check-identification IDENTIFICATION_PACKAGE=rtl/smu_pkg.sv
step h128_bump_list h128 check-bumps
step h128_slice_floorplan h128 check-floorplan
step h128_top_floorplan h128 check-top-floorplan
step h128_pin_places make check-h128-pins

finish
