#!/usr/bin/env bash
# Slice testbench in four states with Poppy

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/poppy}
period_ns=1.25
mkdir -p "$build"

# List the sources, packages first
{
  ls tb/models/*.sv
  echo rtl/llc_pkg.sv
  ls rtl/*_pkg.sv rtl/*.sv | grep -v -x rtl/llc_pkg.sv | awk '!seen[$0]++'
  echo tb/llc_model.sv
  echo tb/llc_slice_tb.sv
  echo tb/llc_lost_cycles.sv
} > "$build/files.f"

# Take the runs from the Verilator runner; its random start plusargs mean nothing here, where every flop starts unknown
mapfile -t runs < <(tb/run_bench.sh --list)
if [ $# -gt 0 ]; then
  selected=()
  for args in "${runs[@]}"; do
    for name in "$@"; do
      case "$args " in
        *"+test=$name "*) selected+=("$args") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

passed=0
failed=0
for args in "${runs[@]}"; do
  args=$(echo "$args" | sed -e 's/ *+verilator[^ ]*//g')
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$build/files.f" --top llc_slice_tb --seed "${seed:-1}" --threads 4 \
    $args +lost_cycles +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6.1f s  exit %d, see %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 -e 'BENCH ERROR' -e 'rror' "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
