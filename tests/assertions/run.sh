#!/bin/sh
# Usage: tests/assertions/run.sh [PATCH ...]   (PATCH is a file of this folder; default: every *.patch)
# The assertion check: each patch here is a deliberate bug in a copy of the RTL, and its header
# names, on "# Must fire: TEXT (run RUN)" lines, the assertion that must stop the bench run RUN.
# The unpatched RTL must pass the same runs without an assertion message.
# Environment: ASSERT_BUILD (build folder), ASSERT_PARALLEL (builds at once), BENCH_JOBS
# (compile threads of each build), DESIGN_FILE (design file whose clock period the runs take,
# default design.json), FLOW_HOME.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ASSERT_BUILD:-$root/build/assertions}
parallel=${ASSERT_PARALLEL:-3}
jobs=${BENCH_JOBS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
start=$(pwd)
cd "$root" || exit 2
PERIOD_NS=$(python3 scripts/design_period.py "${DESIGN_FILE:-design.json}")
if [ -z "$PERIOD_NS" ]; then
  echo "no clock period in ${DESIGN_FILE:-design.json}"
  exit 2
fi
export PERIOD_NS
mkdir -p "$build" || exit 2
build=$(cd "$build" && pwd)

# patch files by absolute path, since patch reads its input after changing to the copy
patches=""
for patch_file in "$@"; do
  case "$patch_file" in
    /*) patches="$patches $patch_file" ;;
    *) patches="$patches $start/$patch_file" ;;
  esac
done
if [ $# -eq 0 ]; then
  patches=$(ls "$root"/tests/assertions/*.patch)
fi
if [ -z "$patches" ]; then
  echo "no patch chosen"
  exit 2
fi

# "RUN TEXT" lines from the header of a patch
expectations() {
  sed -n 's/^# Must fire: \(.*\) (run \([a-z_]*\))$/\2 \1/p' "$1"
}

# The bench runs from a copy of the tree that it reads, so that tb/run.sh builds it against the
# copy's rtl/. Its exit code is 2 when the bench does not build and 1 when a run fails.
bench_in_copy() {
  case_dir=$1
  patch_file=$2
  shift 2
  tree=$case_dir/tree
  rm -rf "$case_dir"
  mkdir -p "$tree"
  cp -R tb model scripts tests rtl "$tree/" || return 4
  if [ -n "$patch_file" ]; then
    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$tree" -i "$patch_file" \
      < /dev/null > "$case_dir/patch.log" 2>&1 || return 3
  fi
  BENCH_BUILD=$case_dir/bench BENCH_JOBS=$jobs sh "$tree/tb/run.sh" "$@" > "$case_dir/bench.txt" 2>&1
}

# first assertion message of a run's logs, for the report
first_assertion() {
  cat "$1"/run."$2".log "$1"/run."$2",*.log 2>/dev/null | grep -m 1 'Assertion failed' | sed 's/.*Assertion failed in [^ ]* //'
}

check_patch() {
  patch_file=$1
  name=$(basename "$patch_file" .patch)
  case_dir=$build/$name
  result=$build/$name.result
  expected=$(expectations "$patch_file")
  if [ -z "$expected" ]; then
    echo "FAIL $name: the header names no assertion" > "$result"
    return
  fi
  runs=$(echo "$expected" | cut -d ' ' -f 1 | sort -u)
  # shellcheck disable=SC2086
  bench_in_copy "$case_dir" "$patch_file" $runs
  code=$?
  case $code in
    3) echo "FAIL $name: the patch does not apply; see $case_dir/patch.log" > "$result"; return ;;
    4) echo "FAIL $name: the tree could not be copied" > "$result"; return ;;
    2) echo "FAIL $name: the bench does not build; see $case_dir/bench.txt" > "$result"; return ;;
  esac
  : > "$result"
  echo "$expected" | while read -r run text; do
    if cat "$case_dir/bench/run.$run.log" "$case_dir"/bench/run."$run",*.log 2>/dev/null \
        | grep 'Assertion failed' | grep -q -F "$text"; then
      echo "PASS $name: \"$text\" fired in run $run" >> "$result"
    else
      seen=$(first_assertion "$case_dir/bench" "$run")
      echo "FAIL $name: \"$text\" missing in run $run (first assertion: ${seen:-none})" >> "$result"
    fi
  done
}

check_clean() {
  case_dir=$build/unpatched
  result=$build/unpatched.result
  # shellcheck disable=SC2086
  runs=$(for patch_file in $patches; do expectations "$patch_file"; done | cut -d ' ' -f 1 | sort -u)
  if [ -z "$runs" ]; then
    echo "FAIL unpatched: no run named" > "$result"
    return
  fi
  # shellcheck disable=SC2086
  bench_in_copy "$case_dir" "" $runs
  code=$?
  listed=$(echo $runs | tr ' ' ',')
  messages=$(cat "$case_dir"/bench/run.*.log 2>/dev/null | grep -c -E 'Assertion failed|%Error')
  unknown=""
  for run in $runs; do
    found=0
    for log in "$case_dir/bench/run.$run.log" "$case_dir"/bench/run."$run",*.log; do
      [ -f "$log" ] && found=1
    done
    [ $found -eq 0 ] && unknown="$unknown $run"
  done
  if [ $code -eq 4 ]; then
    echo "FAIL unpatched: the tree could not be copied" > "$result"
  elif [ $code -eq 2 ]; then
    echo "FAIL unpatched: the bench does not build; see $case_dir/bench.txt" > "$result"
  elif [ -n "$unknown" ]; then
    echo "FAIL unpatched: no bench run named$unknown" > "$result"
  elif [ $code -ne 0 ] || [ "$messages" -ne 0 ]; then
    echo "FAIL unpatched: runs $listed, $messages error lines; see $case_dir/bench.txt" > "$result"
  else
    echo "PASS unpatched: runs $listed pass, no assertion message" > "$result"
  fi
}

# builds at once, each case writing its result lines to a file of its own
started=0
for item in unpatched $patches; do
  result=$build/$(basename "$item" .patch).result
  rm -f "$result"
  if [ "$item" = unpatched ]; then
    check_clean &
  elif [ -f "$item" ]; then
    check_patch "$item" &
  else
    echo "FAIL $(basename "$item" .patch): no such patch" > "$result"
    continue
  fi
  started=$((started + 1))
  if [ $((started % parallel)) -eq 0 ]; then
    wait
  fi
done
wait

passed=0
failed=0
for item in unpatched $patches; do
  result=$build/$(basename "$item" .patch).result
  if [ ! -s "$result" ]; then
    echo "FAIL $(basename "$item" .patch): no result"
    failed=$((failed + 1))
    continue
  fi
  cat "$result"
  passed=$((passed + $(grep -c '^PASS' "$result")))
  failed=$((failed + $(grep -c '^FAIL' "$result")))
done
printf 'assertion check: %d patches, %d checks passed, %d failed\n' "$(echo $patches | wc -w)" "$passed" "$failed"
[ $failed -eq 0 ]
