#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
STEP_LOGS=build/test_h128
source scripts/steps.sh

# a PARTIAL or OPEN verdict exits 0; FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 6 --out "build/signoff/ci_$name"
}

# the derivative H128: release 1.2.1's RTL, bench and model with the patches in h128/ applied
step h128_source make h128-source
step h128_bench make check-h128-bench
step h128_model python3 build/h128/source/model/smu_model.py
signoff_step h128_top_function signoff/erodium_smu_h128.toml --only lock,design,bench,coverage,mutants
signoff_step h128_slice_function signoff/smu_slice_h128.toml --only lock,design,bench,coverage,mutants
step h128_slice_place make h128-ci-place
step h128_top_synth make h128-top-synth
signoff_step h128_slice_early signoff/smu_slice_h128.toml --early build/h128/smu_slice/place.odb
signoff_step h128_top_early signoff/erodium_smu_h128.toml --early build/h128/erodium_smu/synth.v

finish
