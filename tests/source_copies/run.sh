#!/bin/sh
# Usage: tests/source_copies/run.sh
# The revision-B source copies of the two parts (make ecn-src, build/ecn) and of the derivative
# (make tall-src, build/tall_src), each made in a scratch copy of the repository's files with a
# build folder of its own. The two configurations that run the revision-B bench must be shown
# equal by scripts/same_bench.py, which must fail on a design file with one plusarg changed and
# on a copy with one byte changed. A patch added to eco/ must enter neither copy until a list
# names it. Named in ECN_PATCHES it must change the parts' copy, while the derivative's copy and
# stamps stay byte for byte and its synthesis is not run again. A patch named in TALL_PATCHES
# alone must change the derivative's copy and leave the parts' copy and stamps as they are. The
# same steps must fail on a copy of the Makefile in which either list takes every eco/*.patch.
# Environment: SOURCE_COPY_WORK (scratch folder, default build/source_copies), SYNTH_THREADS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
work=${SOURCE_COPY_WORK:-build/source_copies}
case $work in
  /*) ;;
  *) work=$root/$work ;;
esac
parts_patch=eco/parts_note.patch
parts_file=rtl/cce_credit.sv
tall_patch=eco/tall_note.patch
tall_file=rtl/cce_clk_div.sv
synth_saved=$work/synth_saved

files=$(git ls-files -co --exclude-standard)
if [ $? -ne 0 ] || [ -z "$files" ]; then
  echo "FAIL source copies: $root is not a git checkout"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work" || exit 2

# A step that fails returns 1 when the copies are not independent, 2 when it cannot run
fail() {
  echo "FAIL source copies ($label): $*"
  return 1
}

broken() {
  echo "FAIL source copies ($label): $*"
  return 2
}

# The scratch copy's make reads none of the options of a make that runs this script
run_make() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$scratch" --no-print-directory "$@" > "$scratch.make.log" 2>&1
  local result=$?
  cat "$scratch.make.log" >> "$scratch.log"
  return $result
}

snapshot() {
  for folder in "$@"; do
    if [ -d "$scratch/$folder" ]; then
      (cd "$scratch" && find "$folder" -type f | LC_ALL=C sort | xargs sha256sum)
    else
      echo "missing $folder"
    fi
  done
}

# A patch that adds one comment line at the end of a file of rtl/
write_patch() {
  sed '$a\
// scratch line of the source copy test' "$scratch/$2" > "$scratch.patched" || return 1
  diff -u --label "a/$2" --label "b/$2" "$scratch/$2" "$scratch.patched" > "$scratch/$1"
  test $? -eq 1
}

name_patch() {
  sed -i "s|^$1 := .*|& $2|" "$scratch/Makefile"
  grep -q "^$1 := .* $2\$" "$scratch/Makefile"
}

# The derivative's synthesis must be up to date before the parts' patch, and stay so after it
synth_state() {
  (cd "$scratch/build/flow_tall" && sha256sum synth.v && stat -c '%Y' synth.v)
}

setup() {
  scratch=$work/$1
  label=$2
  rm -rf "$scratch" "$scratch.log"
  mkdir -p "$scratch/build" || return 2
  echo "$files" | while read -r file; do
    if [ -e "$file" ]; then
      echo "$file"
    fi
  done | tar -cf - -T - | tar -C "$scratch" -xf - || broken "the repository could not be copied"
}

same_bench() {
  (cd "$scratch" && python3 scripts/same_bench.py signoff/gharial_cce_tall.toml signoff/gharial_cce_ecn.toml) \
    > "$scratch.same_bench.log" 2>&1
  local result=$?
  grep -E '^(differs|PASS|FAIL)' "$scratch.same_bench.log"
  return $result
}

bench_checks() {
  same_bench || broken "the two revision-B configurations are not shown equal" || return

  cp -p "$scratch/design_tall.json" "$scratch.design.json"
  python3 - "$scratch/design_tall.json" <<'PLUSARG' || broken "no plusarg +seed=2 in design_tall.json" || return
import json
import sys
path = sys.argv[1]
design = json.load(open(path))
plusargs = design["bench"]["plusargs"]
index = plusargs.index("+test=random +seed=2")
plusargs[index] = "+test=random +seed=3"
json.dump(design, open(path, "w"), indent=2)
PLUSARG
  if same_bench; then
    fail "same_bench.py passes with one plusarg changed"
    return
  fi
  cp -p "$scratch.design.json" "$scratch/design_tall.json"

  source=$scratch/build/tall_src/$tall_file
  cp -p "$source" "$scratch.source"
  python3 - "$source" <<'BYTE' || broken "$source could not be changed" || return
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
data[len(data) // 2] ^= 1
open(path, "wb").write(data)
BYTE
  if same_bench; then
    fail "same_bench.py passes with one byte of $tall_file changed in the derivative's copy"
    return
  fi
  cp -p "$scratch.source" "$source"
  same_bench || broken "the restored copies are not shown equal"
}

synth_baseline() {
  mkdir -p "$scratch/build/flow_tall"
  if [ -f "$synth_saved/synth.v" ]; then
    cp -rp "$synth_saved/." "$scratch/build/flow_tall/"
  elif [ -f "$root/build/flow_tall/synth.v" ] && [ -d "$root/build/flow_tall/stamps" ]; then
    cp -p "$root/build/flow_tall/synth.v" "$scratch/build/flow_tall/"
    cp -rp "$root/build/flow_tall/stamps" "$scratch/build/flow_tall/"
  fi
  run_make GRADE=tall synth || broken "make GRADE=tall synth fails before any patch is added" || return
  if [ ! -d "$synth_saved" ]; then
    mkdir -p "$synth_saved"
    cp -p "$scratch/build/flow_tall/synth.v" "$synth_saved/"
    cp -rp "$scratch/build/flow_tall/stamps" "$synth_saved/"
  fi
}

independence() {
  run_make ecn-src tall-src || broken "make ecn-src tall-src fails on the released patches" || return
  ecn_before=$(snapshot build/ecn build/ecn_stamps)
  tall_before=$(snapshot build/tall_src build/tall_src_stamps)
  synth_before=$(synth_state)

  write_patch $parts_patch $parts_file || broken "$parts_patch could not be written" || return
  run_make ecn-src tall-src || broken "make ecn-src tall-src fails with $parts_patch in eco/" || return
  if [ "$(snapshot build/ecn build/ecn_stamps)" != "$ecn_before" ]; then
    fail "the parts' copy changed with $parts_patch in eco/, which ECN_PATCHES does not name"
    return
  fi
  if [ "$(snapshot build/tall_src build/tall_src_stamps)" != "$tall_before" ]; then
    fail "the derivative's copy changed with $parts_patch in eco/, which TALL_PATCHES does not name"
    return
  fi
  echo "$label: $parts_patch in eco/ and named in no list: both copies and their stamps unchanged"

  name_patch ECN_PATCHES $parts_patch || broken "the Makefile has no ECN_PATCHES line" || return
  run_make ecn-src tall-src || broken "make ecn-src tall-src fails with $parts_patch in ECN_PATCHES" || return
  if ! grep -q "scratch line" "$scratch/build/ecn/$parts_file"; then
    fail "the parts' copy lacks $parts_patch, which ECN_PATCHES names"
    return
  fi
  if [ "$(snapshot build/tall_src build/tall_src_stamps)" != "$tall_before" ]; then
    fail "the derivative's copy or its stamps changed with $parts_patch named in ECN_PATCHES"
    return
  fi
  run_make GRADE=tall synth || broken "make GRADE=tall synth fails with $parts_patch in ECN_PATCHES" || return
  if grep -q "tools/synth.tcl" "$scratch.make.log" || [ "$(synth_state)" != "$synth_before" ]; then
    fail "make GRADE=tall synth ran the derivative's synthesis again after $parts_patch entered the parts' copy"
    return
  fi
  echo "$label: $parts_patch named in ECN_PATCHES: build/ecn has it in $parts_file;" \
    "build/tall_src and its stamps unchanged; make GRADE=tall synth leaves synth.v as it was"
  ecn_before=$(snapshot build/ecn build/ecn_stamps)

  write_patch $tall_patch $tall_file || broken "$tall_patch could not be written" || return
  name_patch TALL_PATCHES $tall_patch || broken "the Makefile has no TALL_PATCHES line" || return
  run_make ecn-src tall-src || broken "make ecn-src tall-src fails with $tall_patch in TALL_PATCHES" || return
  if ! grep -q "scratch line" "$scratch/build/tall_src/$tall_file"; then
    fail "the derivative's copy lacks $tall_patch, which TALL_PATCHES names"
    return
  fi
  if [ "$(snapshot build/ecn build/ecn_stamps)" != "$ecn_before" ]; then
    fail "the parts' copy or its stamps changed with $tall_patch named in TALL_PATCHES alone"
    return
  fi
  echo "$label: $tall_patch named in TALL_PATCHES alone: build/tall_src has it in $tall_file;" \
    "build/ecn and its stamps unchanged"
}

# The synthesis check above must see a change of the derivative's copy
synth_control() {
  run_make GRADE=tall synth || broken "make GRADE=tall synth fails with $tall_patch in TALL_PATCHES" || return
  if ! grep -q "tools/synth.tcl" "$scratch.make.log" || [ "$(synth_state)" = "$synth_before" ]; then
    broken "make GRADE=tall synth did not run the synthesis again with $tall_patch in the derivative's copy"
    return
  fi
  echo "$label: make GRADE=tall synth runs the synthesis again with $tall_patch in the derivative's copy"
}

# The Makefile as it stands must pass every step
setup released "Makefile as it stands" || exit 2
outcome=0
run_make ecn-src tall-src || broken "make ecn-src tall-src fails" || outcome=$?
if [ $outcome -eq 0 ]; then
  bench_checks || outcome=$?
fi
if [ $outcome -eq 0 ]; then
  synth_baseline || outcome=$?
fi
if [ $outcome -eq 0 ]; then
  independence || outcome=$?
fi
if [ $outcome -eq 0 ]; then
  synth_control || outcome=$?
fi
if [ $outcome -ne 0 ]; then
  echo "make output: $work/released.log"
  echo "FAIL source copies: the revision-B copies are not shown independent"
  exit $outcome
fi

# Each list made a wildcard of eco/*.patch must fail a step
for list in TALL_PATCHES ECN_PATCHES; do
  setup "wildcard_$list" "$list a wildcard" || exit 2
  sed -i "s|^$list := .*|$list := \$(sort \$(wildcard eco/*.patch))|" "$scratch/Makefile"
  if ! grep -q "^$list := \$(sort \$(wildcard eco/\*.patch))\$" "$scratch/Makefile"; then
    echo "FAIL source copies: $list could not be made a wildcard in the Makefile's copy"
    exit 2
  fi
  synth_baseline || exit 2
  independence
  outcome=$?
  if [ $outcome -ne 1 ]; then
    echo "FAIL source copies: the steps do not fail with $list a wildcard of eco/*.patch"
    exit 1
  fi
  echo "$label: the steps fail, as they must"
done
echo "PASS source copies: each revision-B copy takes only the patches that it names, and the steps fail with either list a wildcard"
