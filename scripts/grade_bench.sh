#!/usr/bin/env bash
# the grade's bench and model against release 1.2.1's: only the
# identification constants may differ
#   grade_bench.sh RELEASE_SOURCE GRADE_SOURCE
set -uo pipefail

release=$1
grade=$2
constant='^[-+] *(localparam bit \[[0-9:]+\] )?ID_(BLOCK|MAJOR|MINOR|REVISION) = [^;]*;?$'
fields='^[-+] *expected = \{"block code": 0x[0-9A-Fa-f]+, "major": [0-9]+, "minor": [0-9]+, "revision": [0-9]+\}$'

fail() {
  echo "grade-bench: FAIL: $*"
  exit 1
}

files=$(cd "$release" && find tb model -type f ! -path tb/pending | LC_ALL=C sort)
[ -n "$files" ] || fail "no bench or model in $release"
[ "$files" = "$(cd "$grade" && find tb model -type f ! -path tb/pending | LC_ALL=C sort)" ] \
  || fail "the grade's bench and model are not the same files as release 1.2.1's"

changed=0
for file in $files; do
  lines=$(diff -U0 "$release/$file" "$grade/$file" | grep -E '^[-+]' | grep -Ev '^(---|\+\+\+) ')
  [ $? -le 1 ] || fail "diff failed on $file"
  [ -n "$lines" ] || continue
  other=$(echo "$lines" | grep -Ev "$constant" | grep -Ev "$fields")
  [ -z "$other" ] || fail "$file differs beyond the identification constants: $(echo "$other" | head -3 | tr '\n' ' ')"
  changed=$((changed + $(echo "$lines" | grep -c '^+')))
done
[ $changed -gt 0 ] || fail "the grade's bench reads release 1.2.1's identification"
echo "grade-bench: PASS: $(echo "$files" | wc -w) files, $changed lines differ, all identification constants"
