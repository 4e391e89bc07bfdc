#!/usr/bin/env bash
# the derivative's runs against release 1.2.1's, and its bench and model
# against release 1.2.1's
#   check_bench.sh RELEASE_SOURCE H128_SOURCE
set -uo pipefail

release=$1
h128=$2

fail() {
  echo "h128-bench: FAIL: $*"
  exit 1
}

trim() {
  local text=$1
  printf '%s' "${text#"${text%%[![:space:]]*}"}"
}

# The rule for the bench and model. A line of release 1.2.1 that the
# derivative replaces must come back either as the same line with heights
# wrapped in tile_height() and SHAPE values masked with SHAPE_MASK, or in the
# same form below with other values: the identification, the shape mask and
# the model's height range, bank address and entry count. No line may be
# dropped. An added line must sit in a task, function or def that release
# 1.2.1 does not have, or be one of the dispatch lines and constants below.
# Comments and blank lines go with the added lines beside them.
forms=(
  '^ *(localparam bit \[[0-9:]+\] )?ID_(BLOCK|MAJOR|MINOR|REVISION) = [^;]*;?$'
  '^ *expected = \{"block code": 0x[0-9A-Fa-f]+, "major": [0-9]+, "minor": [0-9]+, "revision": [0-9]+\}$'
  "^  localparam bit \[31:0\] SHAPE_MASK = 32'h[0-9a-f_]+;$"
  '^MAX_HEIGHT = [0-9]+$'
  '^    return \(parity << [0-9]+\) \| \(\(y % MAX_HEIGHT\) >> 2\)$'
  '^        self\.banks = \[\[\[\("unwritten", b, a\)\] \* 16 for a in range\(([0-9]+|BANK_ENTRIES)\)\] for b in range\(BANKS\)\]$'
  '^    expected = \{"center": \(3, [0-9]+\), "y\+1": \(0, [0-9]+\), "z-1": \(1, 1\), "y-1": \(2, [0-9]+\)\}$'
  '^        print\(f?"(FAIL: \{len\(failures\)\} bank conflicts over rows|banks: 8 different banks for every row) 0\.\.[0-9]+ and both parities"\)$'
  '^        compared \+= run_session\(rng, \[[0-9]+, [0-9]+, 2\], planes_max=3\)$'
)
dispatch=(
  '^  string also;$'
  '^    if \(!\$value\$plusargs\("also=%s", also\)\) also = "";$'
  '^    else if \(added_test\(test\)\) run_added\(test\);$'
  '^    if \(also != ""\) run_added\(also\);$'
  '^  localparam int MAX_HEIGHT = [0-9]+;$'
  '^(BANK_ENTRIES|SHAPE_MASK) = (0x[0-9A-Fa-f_]+|[0-9]+)$'
)
model_call='^    failed = ([a-z_]+)\(.*\) or failed$'
blank='^[[:space:]]*(//.*|#.*)?$'

for file in "$release/tb/erodium_smu_tb.sv" "$h128/tb/erodium_smu_tb.sv" designs/smu_slice.json designs/erodium_smu.json \
  designs/smu_slice_h128.json designs/erodium_smu_h128.json; do
  [ -f "$file" ] || fail "$file is missing"
done

# runs

plusargs() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1"
}

dispatched=$(grep -oE 'test == "[a-z0-9_]+"\) run_[a-z0-9_]+\(\);' "$release/tb/erodium_smu_tb.sv" | cut -d'"' -f2 | sort -u)
[ -n "$dispatched" ] || fail "no test names in the dispatcher of $release/tb/erodium_smu_tb.sv"
added=$(grep -oE '^ *"[a-z0-9_]+": run_[a-z0-9_]+\(\);$' "$h128/tb/erodium_smu_tb.sv" | cut -d'"' -f2 | sort -u)
[ -n "$added" ] || fail "no added tests in run_added of $h128/tb/erodium_smu_tb.sv"

runs=0
for level in smu_slice erodium_smu; do
  release_runs=$(plusargs designs/$level.json) || fail "designs/$level.json has no readable bench plusargs"
  h128_runs=$(plusargs designs/${level}_h128.json) || fail "designs/${level}_h128.json has no readable bench plusargs"
  [ -n "$release_runs" ] || fail "designs/$level.json lists no runs"
  # a derivative's run is a release run, or one followed by +also=NAME
  bases=$(sed -E 's/ \+also=[a-z0-9_]+$//' <<< "$h128_runs")

  while read -r run; do
    [[ $run == *+test=* ]] || continue
    grep -qxF -- "$run" <<< "$bases" || fail "release 1.2.1's run '$run' is missing from designs/${level}_h128.json"
  done <<< "$release_runs"
  for name in $dispatched; do
    grep -qE "(^| )\+test=$name( |$)" <<< "$h128_runs" \
      || fail "test $name of release 1.2.1's dispatcher is missing from designs/${level}_h128.json"
  done
  for name in $added; do
    grep -qE "(^| )\+(test|also)=$name( |$)" <<< "$h128_runs" || fail "added test $name is missing from designs/${level}_h128.json"
  done
  for name in $(grep -oE '\+also=[a-z0-9_]+' <<< "$h128_runs" | cut -d= -f2); do
    grep -qxF "$name" <<< "$added" || fail "designs/${level}_h128.json runs +also=$name, which is no added test"
  done
  runs=$((runs + $(grep -c . <<< "$h128_runs")))
done

# bench and model

files=$(cd "$release" && find tb model -type f ! -path tb/pending | LC_ALL=C sort)
[ -n "$files" ] || fail "no bench or model in $release"
[ "$files" = "$(cd "$h128" && find tb model -type f ! -path tb/pending | LC_ALL=C sort)" ] \
  || fail "the derivative's bench and model are not the same files as release 1.2.1's"

matches_any() {
  local line=$1 pattern
  shift
  for pattern in "$@"; do
    [[ $line =~ $pattern ]] && return 0
  done
  return 1
}

# the line with tile_height(X) read as X and the SHAPE_MASK terms taken out
release_form() {
  local line=$1 before rest depth i c
  while [[ $line == *"tile_height("* ]]; do
    before=${line%%"tile_height("*}
    rest=${line#*"tile_height("}
    depth=1
    for ((i = 0; i < ${#rest}; i++)); do
      c=${rest:i:1}
      [ "$c" = "(" ] && depth=$((depth + 1))
      [ "$c" = ")" ] && depth=$((depth - 1))
      [ $depth -eq 0 ] && break
    done
    [ $depth -eq 0 ] || return 1
    line=$before${rest:0:i}${rest:i+1}
  done
  line=${line//" & SHAPE_MASK[16:0]"/}
  line=${line//" & SHAPE_MASK"/}
  printf '%s' "$line"
}

replaces() {
  local old=$1 new=$2 pattern
  for pattern in "${forms[@]}"; do
    [[ $old =~ $pattern && $new =~ $pattern ]] && return 0
  done
  [[ $file == *.sv && $new != "$old" ]] || return 1
  [ "$(release_form "$new")" = "$old" ] || return 1
  # the mask only on a line about SHAPE
  [[ $new != *SHAPE_MASK* || ${new//SHAPE_MASK/} =~ (^|[^A-Za-z_])(SHAPE|m_shape)([^A-Za-z_]|$) ]]
}

# the tasks, functions and defs of a file, each with its first and last line
blocks() {
  local source=$1
  if [[ $source == *.py ]]; then
    awk '/^[^ \t]/ && open { print name, start, NR - 1; open = 0 }
         /^def [A-Za-z_0-9]+\(/ { name = $2; sub(/\(.*/, "", name); start = NR; open = 1 }
         END { if (open) print name, start, NR }' "$source"
  else
    awk '/^ *(task|function) automatic / { name = $0; sub(/\(.*/, "", name); n = split(name, words, " "); name = words[n]; start = NR }
         /^ *end(task|function)/ { print name, start, NR }' "$source"
  fi
}

# an added code line is allowed in an added block or as a dispatch line
added_allowed() {
  local number=$1 text=$2
  [ "${inside[number]:-0}" = 1 ] && return 0
  matches_any "$text" "${dispatch[@]}" && return 0
  [[ $text =~ $model_call ]] && grep -qxF "${BASH_REMATCH[1]}" <<< "$added_names"
}

# lines first..last of the derivative's file, all added
additions_allowed() {
  local first=$1 last=$2 n code=0 text
  for ((n = first; n <= last; n++)); do
    text=${lines[n - 1]}
    [[ $text =~ $blank ]] && continue
    added_allowed $n "$text" || return 1
    code=$((code + 1))
  done
  [ $code -gt 0 ]
}

# diff may place an insertion higher or lower where the lines at its ends
# repeat, so each such place is tried
insertion_allowed() {
  local first=$1 last=$2 shift
  additions_allowed $first $last && return 0
  for ((shift = 1; first - shift >= 1; shift++)); do
    [ "${lines[first - shift - 1]}" = "${lines[last - shift]}" ] || break
    additions_allowed $((first - shift)) $((last - shift)) && return 0
  done
  for ((shift = 1; last + shift <= ${#lines[@]}; shift++)); do
    [ "${lines[first + shift - 2]}" = "${lines[last + shift - 1]}" ] || break
    additions_allowed $((first + shift)) $((last + shift)) && return 0
  done
  return 1
}

replaced=0
added_lines=0

# one hunk: each removed line taken up by a later added line that replaces it
judge_hunk() {
  local old_start=$1 new_start=$2 i j=0 k first now code=0 notes=0
  local used=()
  if [ ${#removed[@]} -eq 0 ]; then
    insertion_allowed $new_start $((new_start + ${#inserted[@]} - 1)) \
      || fail "$file: line $new_start is added outside the added tests and their dispatch: '$(trim "${inserted[0]}")'"
    added_lines=$((added_lines + ${#inserted[@]}))
    return
  fi
  for ((i = 0; i < ${#removed[@]}; i++)); do
    while [ $j -lt ${#inserted[@]} ] && ! replaces "${removed[i]}" "${inserted[j]}"; do
      j=$((j + 1))
    done
    if [ $j -ge ${#inserted[@]} ]; then
      now=""
      [ $i -lt ${#inserted[@]} ] && now=", here '$(trim "${inserted[i]}")'"
      fail "$file: release 1.2.1's line $((old_start + i)) is changed beyond the height range, the SHAPE mask and the identification: '$(trim "${removed[i]}")'$now"
    fi
    used[j]=1
    j=$((j + 1))
    replaced=$((replaced + 1))
  done
  for ((k = 0; k < ${#inserted[@]}; k++)); do
    [ "${used[k]:-0}" = 1 ] && continue
    first=$((new_start + k))
    added_lines=$((added_lines + 1))
    if [[ ${inserted[k]} =~ $blank ]]; then
      notes=$((notes + 1))
      continue
    fi
    added_allowed $first "${inserted[k]}" \
      || fail "$file: line $first is added outside the added tests and their dispatch: '$(trim "${inserted[k]}")'"
    code=$((code + 1))
  done
  [ $notes -eq 0 ] || [ $code -gt 0 ] || fail "$file: a comment or blank line is added at line $new_start with no added line beside it"
}

for file in $files; do
  mapfile -t lines < "$h128/$file"
  release_names=$(blocks "$release/$file" | cut -d' ' -f1 | sort -u)
  added_names=""
  inside=()
  while read -r name first last; do
    [ -n "$name" ] || continue
    grep -qxF "$name" <<< "$release_names" && continue
    added_names+="$name"$'\n'
    for ((n = first; n <= last; n++)); do inside[n]=1; done
  done < <(blocks "$h128/$file")

  difference=$(diff -U0 "$release/$file" "$h128/$file")
  [ $? -le 1 ] || fail "diff failed on $file"
  [ -n "$difference" ] || continue
  removed=()
  inserted=()
  hunk=""
  while IFS= read -r line; do
    case $line in
      "--- "* | "+++ "*) ;;
      "@@ "*)
        [ -n "$hunk" ] && judge_hunk $hunk
        [[ $line =~ ^@@\ -([0-9]+)(,[0-9]+)?\ \+([0-9]+)(,[0-9]+)?\ @@ ]] || fail "$file: unparsed diff line '$line'"
        old_start=${BASH_REMATCH[1]}
        new_start=${BASH_REMATCH[3]}
        # an empty side names the line before the hunk
        [ "${BASH_REMATCH[4]}" = ",0" ] && new_start=$((new_start + 1))
        [ "${BASH_REMATCH[2]}" = ",0" ] && old_start=$((old_start + 1))
        hunk="$old_start $new_start"
        removed=()
        inserted=()
        ;;
      -*) removed+=("${line:1}") ;;
      +*) inserted+=("${line:1}") ;;
      "\\ No newline at end of file") ;;
      *) fail "$file: unparsed diff line '$line'" ;;
    esac
  done <<< "$difference"
  [ -n "$hunk" ] && judge_hunk $hunk
done

[ $replaced -gt 0 ] || fail "the derivative's bench changes no line of release 1.2.1's"
echo "h128-bench: PASS: $runs runs hold release 1.2.1's runs and $(echo $added | wc -w) added tests;" \
  "$(echo "$files" | wc -w) files, $replaced lines replaced and $added_lines added within the rule"
