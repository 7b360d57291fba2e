#!/bin/bash
# Formal check of the AXI4-Lite slave under a skewed core reset

out=$1
shift
rtl="$*"
skew_late=${SKEW_LATE:-1}
time_limit=${SKEW_TIME_LIMIT:-150}

# Keep the temporary folder short, because ABC can stall on a long one
export TMPDIR=/tmp

declare -A described=(
  [owes_response]="a busy slave has a write or read response out (the slave's own assertion, stated again)"
  [write_pair]="a write address and its data are accepted in the same cycle"
  [one_at_a_time]="no access is accepted while a response is owed, nor a write and a read together"
  [write_response_owed]="no write response comes without an accepted write"
  [write_response_given]="an accepted write has its response from the next cycle until it is taken"
  [read_response_owed]="no read response comes without an accepted read"
  [read_response_given]="an accepted read has its response from the next cycle until it is taken"
  [read_data_held]="read data stay still while the response waits"
  [response_okay]="every response is OKAY"
  [accept_bound]="a write or read waits at most WAIT_BOUND cycles with the core out of reset and responses taken"
  [config_word]="a read of CONFIG returns 0 or the whole CONFIG value"
  [config_value]="a read of CONFIG accepted with the core out of reset returns the CONFIG value"
  [read_in_reset_zero]="a read accepted after the core reset reached every flop returns 0"
  [ready_in_reset]="no ready is raised once the core reset has reached every flop"
)

# Stop on a missing tool
for command in yosys yosys-abc yosys-smtbmc yosys-witness sby z3 python3 timeout; do
  if ! command -v "$command" > /dev/null; then
    echo "axi reset skew: missing $command"
    exit 2
  fi
done

# Build the model
echo "axi reset skew: model of $rtl in $out"
rm -rf "$out"
mkdir -p "$out"
if ! SKEW_OUT=$out SKEW_RTL=$rtl SKEW_LATE=$skew_late yosys -q -l "$out/model.log" \
  -c scripts/axi_reset_skew.tcl > "$out/model.out" 2>&1; then
  tail -n 20 "$out/model.log"
  echo "axi reset skew: no model, see $out/model.log"
  exit 2
fi
grep '^axi_reset_skew:' "$out/model.out"
echo "axi reset skew: slave flops on the core reset: $(grep ' u_axi\.' "$out/skewed_flops.txt" | \
  sed 's/.* \(u_axi\.[^ ]*\).*/\1/' | sed 's/\[[0-9]*\]$//' | sort -u | tr '\n' ' ')"

# Prove every property
echo "axi reset skew: the master holds each valid and its payload until the handshake and is idle in the first cycle,"
echo "axi reset skew: the AXI4-Lite reset is held in the first cycle only, and the core reset is free in every cycle"
echo "axi reset skew: proving with abc pdr, at most $time_limit s"
sed "s/^timeout .*/timeout $time_limit/" tb/axi_reset_skew.sby > "$out/axi_reset_skew.sby"
(cd "$out" && timeout $((time_limit + 60)) sby -f -j "${SKEW_JOBS:-4}" axi_reset_skew.sby > sby.log 2>&1)
sby_status=$?
grep -E 'summary: (engine|Elapsed clock)|DONE' "$out/sby.log" | sed 's/^SBY *[0-9:]* /axi reset skew: /'
if ! (cd "$out" && sby --statusfmt csv axi_reset_skew.sby > status.csv 2> status.err); then
  echo "axi reset skew: no property status, see $out/sby.log"
  exit 2
fi

# Report each property
expected=$(grep -c 'FLAVOR "assert"' "$out/model.il")
proved=0
failed=0
undecided=0
while IFS=, read -r _ _ _ _ name _ kind status trace depth; do
  [ "$kind" = ASSERT ] || continue
  property=${name##*.}
  text=${described[$property]:-no description of $property in scripts/axi_reset_skew.sh}
  case $status in
    PASS)
      echo "PASS $property: $text"
      proved=$((proved + 1))
      ;;
    FAIL)
      echo "FAIL $property: $text; counterexample of $depth steps in $out/$trace"
      failed=$((failed + 1))
      ;;
    *)
      echo "UNDECIDED $property: $text ($status)"
      undecided=$((undecided + 1))
      ;;
  esac
  [ -n "${described[$property]}" ] || undecided=$((undecided + 1))
done < "$out/status.csv"

# Decide
total=$((proved + failed))
echo "axi reset skew: $proved proved, $failed failed, $undecided undecided of $expected assertions"
if [ "$undecided" -ne 0 ] || [ "$total" -ne "$expected" ] || [ "$expected" -eq 0 ]; then
  echo "axi reset skew: sby exited with $sby_status, see $out/sby.log"
  echo "AXI RESET SKEW FAIL (not decided)"
  exit 2
fi
if [ "$failed" -ne 0 ]; then
  echo "AXI RESET SKEW FAIL"
  exit 1
fi
echo "AXI RESET SKEW PASS"
