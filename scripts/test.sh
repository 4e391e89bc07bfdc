#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
STEP_LOGS=build/test
source scripts/steps.sh

# a PARTIAL or OPEN verdict exits 0; FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 6 --out "build/signoff/ci_$name"
}

# release 1.2.1: the RTL, bench and model with the patches in eco/ applied
step metal_source make metal-source
step model python3 build/metal/source/model/smu_model.py
signoff_step top_function signoff/erodium_smu.toml --only lock,design,bench,coverage,mutants
signoff_step slice_function signoff/smu_slice.toml --only lock,design,bench,coverage,mutants
step slice_place make ci-place
step metal_synth make metal-synth
signoff_step slice_early signoff/smu_slice.toml --early build/smu_slice/place.odb
signoff_step top_early signoff/erodium_smu.toml --early build/metal/erodium_smu/synth.v
step floorplan make check-floorplan
step scan_shift make scan-shift
step four_state make four-state
step reset_race make reset-race

# speed grade 1200, beside release 1.2.1's inputs as released
step release_inputs make check-release-inputs
step grade_source make grade-source
step grade_bench make check-grade-bench
step grade_model python3 build/grade_1200/source/model/smu_model.py
signoff_step grade_top_function signoff/erodium_smu_1200.toml --only lock,design,bench,coverage,mutants
signoff_step grade_slice_function signoff/smu_slice_1200.toml --only lock,design,bench,coverage,mutants
step grade_slice_place make grade-ci-place
step grade_top_synth make grade-top-synth
signoff_step grade_slice_early signoff/smu_slice_1200.toml --early build/grade_1200/smu_slice/place.odb
signoff_step grade_top_early signoff/erodium_smu_1200.toml --early build/grade_1200/erodium_smu/synth.v

finish
