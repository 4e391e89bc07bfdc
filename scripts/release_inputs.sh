#!/usr/bin/env bash
# release 1.2.1's inputs against their committed digests
#   release_inputs.sh check    compare (the default)
#   release_inputs.sh write    write the list again from the checkout
set -euo pipefail

cd "$(dirname "$0")/.."
manifest=release_1.2.1.sha256

# Every file in these folders is an input of release 1.2.1's build, since
# its make rules and flow scripts take some of them by pattern (rtl/smu_*.sv).
folders="rtl tb model sim eco flow constraints"
# its sign-off configurations, limits and design descriptions
files="designs/smu_slice.json designs/erodium_smu.json signoff/smu_slice.toml signoff/erodium_smu.toml signoff/smu_slice.limits.toml signoff/erodium_smu.limits.toml"

# tb/pending lists open items and is read by no build step
listed() {
  { find $folders -type f ! -path tb/pending; printf '%s\n' $files; } | LC_ALL=C sort
}

fail() {
  echo "release-inputs: FAIL: $*"
  exit 1
}

case "${1:-check}" in
  write)
    {
      echo "# release 1.2.1's build inputs, written by scripts/release_inputs.sh write"
      listed | xargs sha256sum
    } > $manifest
    echo "release-inputs: $(grep -vc '^#' $manifest) files written to $manifest"
    ;;
  check)
    [ -s $manifest ] || fail "$manifest is missing or empty"
    grep -v '^#' $manifest | grep -Evq '^[0-9a-f]{64}  [^ ]' && fail "$manifest has an unparsed line"
    expected=$(grep -v '^#' $manifest | cut -c67- | LC_ALL=C sort)
    present=$(listed)
    added=$(LC_ALL=C comm -13 <(echo "$expected") <(echo "$present"))
    removed=$(LC_ALL=C comm -23 <(echo "$expected") <(echo "$present"))
    [ -z "$added" ] || fail "not in $manifest: $(echo $added)"
    [ -z "$removed" ] || fail "missing from the checkout: $(echo $removed)"
    changed=$(grep -v '^#' $manifest | sha256sum -c 2>/dev/null | grep -v ': OK$' | cut -d: -f1 || true)
    [ -z "$changed" ] || fail "changed since release 1.2.1: $(echo $changed)"
    echo "release-inputs: PASS: $(echo "$expected" | wc -l) files equal to release 1.2.1's"
    ;;
  *)
    echo "usage: $0 [check|write]" >&2
    exit 2
    ;;
esac
