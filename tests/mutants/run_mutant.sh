#!/usr/bin/env bash
# usage: tests/mutants/run_mutant.sh NAME BENCH RUN[,RUN] caught|listed|pass [REASON]
# a NAME starting with clean- runs the sources without a patch
set -u

name=$1
bench=$2
runs=$3
expect=$4
reason=${5:-}
work=${MUTANT_BUILD:-build/mutants}/$name
label="$name by $bench $runs"

verdict() {
  printf '%-18s %s\n' "$1" "$2"
  exit 0
}

# the patch goes into a copy, never into the sources
rm -rf "$work"
mkdir -p "$work"
cp -r designs rtl tb tests "$work"/

if [ "${name#clean-}" = "$name" ]; then
  [ -f "tests/mutants/$name.patch" ] || verdict "NOT RUN" "$label: tests/mutants/$name.patch is missing"
  survivor=$(sed -n 's/^stands for \([a-z]* survivor [0-9]*\):.*/\1/p' "tests/mutants/$name.patch")
  [ -z "$survivor" ] || label="$name ($survivor) by $bench $runs"
  patch -s -p1 --fuzz=0 -d "$work" < "tests/mutants/$name.patch" > "$work/patch.log" 2>&1 ||
    verdict "NOT RUN" "$label: the patch does not apply"
fi

# one run in the copy; sets log, closing (the bench's own verdict line) and
# failure (its first failed check)
run_bench() {
  case $bench in
    slice)
      log=build/slice_rtl/$1.log
      make -C "$work" --no-print-directory -f tests/slice/slice_tests.mk "$log" >> "$work/make.log" 2>&1
      closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$log" 2>/dev/null | tail -n 1)
      failure=$(grep -m 1 -E '^check .*: FAILED$' "$work/$log" 2>/dev/null)
      ;;
    top)
      # a design assertion would stop the run before the bench's own verdict
      log=build/top_rtl/tests/$1.log
      make -C "$work" --no-print-directory -f tb/bench.mk -f tests/top/top_tests.mk \
        TOP_RUN_ARGS=+verilator+error+limit+1000000 "$log" >> "$work/make.log" 2>&1
      closing=$(grep -E '^TEST (PASS|FAIL)' "$work/$log" 2>/dev/null | tail -n 1)
      failure=$(grep -m 1 '^CHECK FAILED' "$work/$log" 2>/dev/null)
      if grep -q '%Error' "$work/$log" 2>/dev/null && [ "$closing" = "TEST PASS" ]; then
        closing=""
      fi
      ;;
    fault)
      log=build/tb/bist_fault.log
      make -C "$work" --no-print-directory -f tb/bench.mk bist-fault >> "$work/make.log" 2>&1
      closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$log" 2>/dev/null | tail -n 1)
      failure=$(grep -m 1 '^FAIL ' "$work/$log" 2>/dev/null)
      ;;
    *)
      verdict "NOT RUN" "$label: no bench named $bench"
      ;;
  esac
}

# caught needs a failed check and a verdict line that counts it, pass a verdict
# line without one; a run that stops, hangs or does not build is neither
caught=""
passed=""
for run in ${runs//,/ }; do
  run_bench "$run"
  case $closing in
    "TEST PASS" | *" passed, 0 failed")
      passed="$passed $run"
      ;;
    "TEST FAIL" | *" passed, "*" failed")
      [ -n "$failure" ] || verdict "NOT RUN" "$label: $run failed without a failed check, see $work/$log"
      [ -n "$caught" ] || caught="$run: $failure"
      ;;
    *)
      [ -f "$work/$log" ] || verdict "NOT RUN" "$label: $run left no log, see $work/make.log"
      verdict "NOT RUN" "$label: $run stopped without the bench's verdict, see $work/$log"
      ;;
  esac
done

case $expect in
  caught)
    [ -n "$caught" ] && verdict "caught" "$label: $caught"
    verdict "SURVIVED" "$label: the bench passes on it"
    ;;
  listed)
    [ -n "$caught" ] && verdict "CAUGHT, LISTED" "$label: $caught; take it off the list"
    verdict "survives, listed" "$label: $reason"
    ;;
  pass)
    [ -n "$caught" ] && verdict "FAILS CLEAN" "$label: $caught"
    verdict "passes" "$label"
    ;;
esac
verdict "NOT RUN" "$label: unknown expectation $expect"
