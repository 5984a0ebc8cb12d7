#!/bin/bash
# REPAIR ROUNDS OF THE KIT ECO
# As the frozen flow's rounds (flow/eco.sh), on the updated kit: each round extracts the
# routed wires of its input with the updated rules (flow/kit_eco_extract.tcl), judges the
# clock slew at the typical corner (flow/kit_eco_clock_check.tcl), both in sessions of their
# own, and repairs on them (flow/kit_eco_repair.tcl), rerouting only the nets it touched.
# The rounds stop when an extraction meets setup, hold, slew, capacitance, fanout, antennas
# and the clock slew target, or after ECO_ROUNDS rounds (default 5: on r24 three rounds went
# from setup +0.067 and hold -0.573 ns to -0.075 and -0.025 ns, since each round's moves and
# hold buffers cost what only the next round's extraction shows).
# The result is ECO_DIR/kit_eco_repaired.odb; with nothing to repair it is the input.
# ECO_REPAIR_ROUND=N resumes at round N from ECO_DIR/kit_eco_repair<N-1>.odb, which an earlier
# run of the same scripts wrote (the rounds repeat exactly at a fixed thread count).
set -euo pipefail
dir=${ECO_DIR:-build/eco}
rounds=${ECO_ROUNDS:-5}
openroad_cmd=(openroad -no_init -no_splash -exit -threads "${NUM_CORES:-8}")
round=${ECO_REPAIR_ROUND:-1}
[[ $round =~ ^[1-9][0-9]*$ ]] || { echo "kit_eco_repair.sh: ECO_REPAIR_ROUND '$round' is not a round number" >&2; exit 1; }
if [ "$round" -gt 1 ]; then
  input=$dir/kit_eco_repair$((round - 1)).odb
  [ -f "$input" ] || { echo "kit_eco_repair.sh: no $input to resume round $round from" >&2; exit 1; }
else
  input=${ECO_REPAIR_INPUT:-$dir/kit_eco_routed.odb}
fi
while :; do
  prefix=$dir/repair${round}_before
  ECO_DB=$input ECO_SPEF=$prefix THREADS=${NUM_CORES:-8} "${openroad_cmd[@]}" flow/kit_eco_extract.tcl \
    2>&1 | tee "$dir/repair${round}_extract.log"
  ECO_DB=$input ECO_SPEF=$prefix THREADS=${NUM_CORES:-8} "${openroad_cmd[@]}" flow/kit_eco_clock_check.tcl \
    2>&1 | tee "$dir/repair${round}_clock.log"
  state=$(grep '^ECO_STATE ' "$dir/repair${round}_extract.log" | tail -1)
  clock=$(grep '^CLOCK_STATE ' "$dir/repair${round}_clock.log" | tail -1)
  [ -n "$state" ] || { echo "kit_eco_repair.sh: round $round: no ECO_STATE line in the extraction log" >&2; exit 1; }
  [ -n "$clock" ] || { echo "kit_eco_repair.sh: round $round: no CLOCK_STATE line in the clock log" >&2; exit 1; }
  read -r _ _ setup _ hold _ slew _ cap _ fanout _ antenna <<<"$state"
  read -r _ _ clock_over _ clock_worst <<<"$clock"
  for value in "$setup" "$hold" "$slew" "$cap" "$fanout" "$antenna" "$clock_over" "$clock_worst"; do
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "kit_eco_repair.sh: round $round: unparsed state: $state / $clock" >&2; exit 1; }
  done
  echo "kit_eco_repair.sh: round $round input $(basename "$input"): setup $setup hold $hold slew $slew" \
    "capacitance $cap fanout $fanout antenna $antenna clock nets over 150 ps at typ $clock_over (worst $clock_worst)"
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }' && [ "$slew" = 0 ] && [ "$cap" = 0 ] \
     && [ "$fanout" = 0 ] && [ "$antenna" = 0 ] && [ "$clock_over" = 0 ]; then
    echo "kit_eco_repair.sh: $(basename "$input") meets its extraction; no further round"
    break
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "kit_eco_repair.sh: $rounds rounds done; $(basename "$input") is the result"
    break
  fi
  output=$dir/kit_eco_repair$round.odb
  rm -f "$output"
  ECO_IN=$input ECO_OUT=$output ECO_SPEF=$prefix THREADS=${NUM_CORES:-8} "${openroad_cmd[@]}" flow/kit_eco_repair.tcl \
    2>&1 | tee "$dir/repair${round}.log"
  [ -f "$output" ] || { echo "kit_eco_repair.sh: round $round wrote no $output" >&2; exit 1; }
  input=$output
  round=$((round + 1))
done
cp "$input" "$dir/kit_eco_repaired.odb.tmp"
mv "$dir/kit_eco_repaired.odb.tmp" "$dir/kit_eco_repaired.odb"
