#!/usr/bin/env bash
# Slice testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/verilator}
period_ns=1.25

runs=(
  "+test=workload +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=exact +seed=3"
  "+test=exact +seed=4"
  "+test=ecc +seed=5"
  "+test=registers +seed=6"
  "+test=pst_full +seed=7"
  "+test=ordering +seed=8"
  "+test=reset_mid +seed=9"
  "+test=reset_min +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
  "+test=capacity +seed=11"
)

# Self-test: each entry spoils one input of a check, and its run must fail with that check's message
selftest=(
  "read_data|+test=random +seed=1|data"
  "read_err|+test=random +seed=1|flags an ECC error"
  "read_last|+test=workload +seed=1|mesh_rdat_last"
  "read_id|+test=workload +seed=1|which no outstanding read has"
  "read_order|+test=random +seed=1|after a later read of that line"
  "read_hold|+test=random +seed=1|read data withdrawn or changed"
  "miss_address|+test=exact +seed=3|that the model does not expect"
  "miss_zero|+test=exact +seed=3|nonzero bits 63:48"
  "fill_range|+test=exact +seed=3|beyond the"
  "fill_reuse|+test=random +seed=1|reuses fill ID"
  "second_miss|+test=random +seed=1|second miss for line"
  "miss_in_eviction|+test=random +seed=1|while its eviction is on the eviction channel"
  "miss_owed_eviction|+test=ordering +seed=8|while the model still owes its eviction"
  "miss_hold|+test=random +seed=1|miss withdrawn or changed"
  "fill_data|+test=random +seed=1|expected"
  "fill_line|+test=exact +seed=3|finds no model entry waiting for it"
  "evict_header|+test=exact +seed=3|nonzero bits 63:43"
  "evict_error|+test=exact +seed=3|error bit"
  "evict_data|+test=exact +seed=3|data"
  "evict_lost|+test=random +seed=1|expected"
  "eviction_in_miss|+test=random +seed=1|while its miss"
  "evict_hold|+test=random +seed=1|eviction word withdrawn or changed"
  "wdat_owed|+test=random +seed=1|mesh_wdat_ready high while no accepted write lacks data"
  "reset_ready|+test=reset_min +seed=10|mesh valid or ready output is not low while rst_n is low"
  "axi_core_reset|+test=reset_min +seed=10|takes an address or data while rst_n is low"
  "axi_reset|+test=reset_min +seed=10|valid or ready output is not low while rst_axi_n is low"
  "release_early|+test=reset_min +seed=10|clk edges after rst_n rose"
  "axi_phase|+test=registers +seed=6|master's clock does not rise"
  "axi_silent|+test=registers +seed=6|not accepted"
  "axi_split|+test=registers +seed=6|not accepted in the same cycle"
  "axi_late|+test=registers +seed=6|no response in the cycle after acceptance"
  "axi_slverr|+test=registers +seed=6|not OKAY"
  "bresp_hold|+test=registers +seed=6|write response withdrawn or changed"
  "rresp_hold|+test=registers +seed=6|read response withdrawn or changed"
  "axi_data|+test=registers +seed=6|reset value"
  "config|+test=registers +seed=6|PST_ENTRIES out of the range"
  "init_done|+test=registers +seed=6|while STATUS.INIT_DONE still reads 0"
  "enable_late|+test=workload +seed=1|accepted before CTRL.ENABLE"
  "key_write|+test=registers +seed=6|key written while enabled"
  "status|+test=exact +seed=3|STATUS reads"
  "counters|+test=exact +seed=3|HIT_COUNT"
  "totals|+test=random +seed=1|plus MISS_COUNT"
  "settle|+test=exact +seed=3|did not settle"
  "request_silent|+test=exact +seed=3|not accepted"
  "stale_fill|+test=reset_mid +seed=9|naming no waiting miss was not accepted"
  "stale_pair|+test=reset_mid +seed=9|of 2 fills naming no waiting miss were accepted"
  "latency|+test=workload +seed=1|beyond the limit of 10"
  "hit_pace|+test=workload +seed=1|not one a cycle"
  "throughput|+test=workload +seed=1|do not return a line every two cycles"
  "watchdog|+test=random +seed=1|watchdog"
  "repeated_fills|+test=pst_full +seed=7|repeated fills accepted"
  "held_victims|+test=capacity +seed=11|dirty victims held"
  "evict_resume|+test=exact +seed=3|did not settle"
  "pair_spacing|+test=ordering +seed=8|pairs behind a fill were accepted on successive cycles"
  "write_victim|+test=ordering +seed=8|was not the victim"
  "lost_bound|+test=ordering +seed=8|cycles running to hits, beyond the bound"
)

# Print the run list alone
if [ "${1:-}" = --list ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi

mode=runs
if [ "${1:-}" = --selftest ]; then
  mode=selftest
  shift
fi

# Keep the runs named on the command line, if any
if [ $mode = runs ] && [ $# -gt 0 ]; then
  selected=()
  for args in "${runs[@]}"; do
    for name in "$@"; do
      case "$args" in
        *"+test=$name "*) selected+=("$args") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

# List the sources, packages first
files=(tb/models/*.sv rtl/llc_pkg.sv)
for file in rtl/*_pkg.sv rtl/*.sv; do
  case " ${files[*]} " in
    *" $file "*) ;;
    *) files+=("$file") ;;
  esac
done
files+=(tb/llc_model.sv tb/llc_slice_tb.sv)

# Bind the lost-cycle checker into the scheduler, and let every run require it with +lost_cycles
# Sign-off's bench may not reach inside the slice, so its configuration leaves this file out.
files+=(tb/llc_lost_cycles.sv)

# Build
mkdir -p "$build"
echo "building the bench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module llc_slice_tb --build-jobs "${BENCH_JOBS:-4}" -Mdir "$build" -o llc_slice_tb "${files[@]}" \
     > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0

# Self-test: a corrupted run must end in BENCH FAIL with the expected message
if [ $mode = selftest ]; then
  for entry in "${selftest[@]}"; do
    IFS='|' read -r name args expected <<< "$entry"
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -q -x "$name"; then
      continue
    fi
    log="$build/corrupt=$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$build/llc_slice_tb" $args +corrupt=$name +lost_cycles +period_ns=$period_ns > "$log" 2>&1
    if grep -q "self-test corrupts $name" "$log" || [ "$name" = axi_phase ] || [ "$name" = hit_pace ] ||
       [ "$name" = axi_silent ] || [ "$name" = request_silent ] || [ "$name" = watchdog ] ||
       [ "$name" = enable_late ] || [ "$name" = init_done ] || [ "$name" = stale_fill ]; then
      applied=yes
    else
      applied=no
    fi
    if [ $applied = yes ] && grep -q 'BENCH FAIL' "$log" && grep 'BENCH ERROR' "$log" | grep -q -F "$expected"; then
      passed=$((passed + 1))
      printf 'CAUGHT  %-20s %s\n' "$name" "$(grep -m 1 'BENCH ERROR' "$log" | cut -c 1-100)"
    else
      failed=$((failed + 1))
      printf 'MISSED  %-20s applied %s, see %s\n' "$name" "$applied" "$log"
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Run each entry; a run passes on a last line of BENCH PASS with no failure printed
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed -e 's/+verilator[^ ]*//g' -e 's/^+//' -e 's/ *$//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/llc_slice_tb" $args +lost_cycles +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'BENCH ERROR' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6.1f s  exit %d, see %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 -e 'BENCH ERROR' -e '%Error' "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
