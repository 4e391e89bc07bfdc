#!/usr/bin/env bash
# the build inputs of releases 1.2.1 and 1.3 against their committed digests
#   release_inputs.sh check    compare (the default)
#   release_inputs.sh write    write both lists again from the checkout
set -euo pipefail

cd "$(dirname "$0")/.."

# Every file in these folders is an input of release 1.2.1's build, since
# its make rules and scripts take some of them by pattern (rtl/smu_*.sv).
# tb/pending lists open items and is read by no build step, and the
# derivative's faults in tests/faults are named h128_*. The top's copy also
# takes some of the grade's and the derivative's flow files.
release_1_2_1() {
  find rtl tb model sim eco flow constraints scripts tests -type f \
    ! -path tb/pending ! -path 'tests/faults/h128_*'
  make --no-print-directory -s metal-overlay-files | tr ' ' '\n'
  printf '%s\n' Makefile designs/smu_slice.json designs/erodium_smu.json \
    signoff/smu_slice.toml signoff/erodium_smu.toml \
    signoff/smu_slice.limits.toml signoff/erodium_smu.limits.toml
}

# release 1.3 reads release 1.2.1's inputs and these
release_1_3() {
  find grade_1200 -type f
  printf '%s\n' designs/smu_slice_1200.json designs/erodium_smu_1200.json \
    signoff/smu_slice_1200.toml signoff/erodium_smu_1200.toml \
    signoff/smu_slice_1200.limits.toml signoff/erodium_smu_1200.limits.toml
}

fail() {
  echo "release-inputs: FAIL: $*"
  exit 1
}

check() {
  local release=$1 manifest=release_$1.sha256
  [ -s $manifest ] || fail "$manifest is missing or empty"
  grep -v '^#' $manifest | grep -Evq '^[0-9a-f]{64}  [^ ]' && fail "$manifest has an unparsed line"
  local expected present added removed changed
  expected=$(grep -v '^#' $manifest | cut -c67- | LC_ALL=C sort)
  present=$(release_${release//./_} | LC_ALL=C sort)
  added=$(LC_ALL=C comm -13 <(echo "$expected") <(echo "$present"))
  removed=$(LC_ALL=C comm -23 <(echo "$expected") <(echo "$present"))
  [ -z "$added" ] || fail "not in $manifest: $(echo $added)"
  [ -z "$removed" ] || fail "missing from the checkout: $(echo $removed)"
  changed=$(grep -v '^#' $manifest | sha256sum -c 2>/dev/null | grep -v ': OK$' | cut -d: -f1 || true)
  [ -z "$changed" ] || fail "changed since release $release: $(echo $changed)"
  echo "release-inputs: $(echo "$expected" | wc -l) files equal to release $release's"
}

case "${1:-check}" in
  write)
    for release in 1.2.1 1.3; do
      {
        echo "# release $release's build inputs, written by scripts/release_inputs.sh write"
        release_${release//./_} | LC_ALL=C sort | xargs sha256sum
      } > release_$release.sha256
      echo "release-inputs: $(grep -vc '^#' release_$release.sha256) files written to release_$release.sha256"
    done
    ;;
  check)
    check 1.2.1
    check 1.3
    echo "release-inputs: PASS"
    ;;
  *)
    echo "usage: $0 [check|write]" >&2
    exit 2
    ;;
esac
