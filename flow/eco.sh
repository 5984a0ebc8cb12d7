#!/bin/bash
# POST-ROUTE REPAIR ROUNDS
# Each round extracts the routed wires of its input (flow/eco_extract.tcl, a session of its
# own) and repairs on them (flow/eco.tcl), rerouting only the nets it touched. Cells and nets
# that a round adds carry estimated parasitics until the next extraction, so a round's own
# closing figures read better than the wires: on run r17 one round ended at +0.028 ns by its
# own figures and sign-off read -0.691 ns on the same database. The next round therefore
# starts from a fresh extraction, and the rounds stop when that extraction meets setup,
# hold, slew, capacitance and fanout, or after ECO_ROUNDS rounds (default 3).
# The result is FLOW_DIR/9_eco.odb; a round that finds nothing to do copies its input.
set -euo pipefail
dir=${FLOW_DIR:-build/flow}
rounds=${ECO_ROUNDS:-3}
openroad_cmd=(openroad -no_init -no_splash -exit -threads "${NUM_CORES:-8}")
input=$dir/8_route.odb
round=1
while :; do
  prefix=$dir/eco${round}_before
  ECO_DB=$input ECO_SPEF=$prefix "${openroad_cmd[@]}" flow/eco_extract.tcl 2>&1 | tee "$dir/eco${round}_extract.log"
  state=$(grep '^ECO_STATE ' "$dir/eco${round}_extract.log" | tail -1)
  [ -n "$state" ] || { echo "eco.sh: round $round: no ECO_STATE line in the extraction log" >&2; exit 1; }
  read -r _ _ setup _ hold _ slew _ cap _ fanout <<<"$state"
  for value in "$setup" "$hold" "$slew" "$cap" "$fanout"; do
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "eco.sh: round $round: unparsed ECO_STATE: $state" >&2; exit 1; }
  done
  echo "eco.sh: round $round input $(basename "$input"): setup $setup hold $hold slew $slew capacitance $cap fanout $fanout"
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }' && [ "$slew" = 0 ] && [ "$cap" = 0 ] && [ "$fanout" = 0 ]; then
    echo "eco.sh: $(basename "$input") meets its extraction; no further round"
    break
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "eco.sh: $rounds rounds done; $(basename "$input") is the result"
    break
  fi
  output=$dir/9_eco_round$round.odb
  ECO_IN=$input ECO_OUT=$output ECO_SPEF=$prefix "${openroad_cmd[@]}" flow/eco.tcl 2>&1 | tee "$dir/eco${round}.log"
  [ -f "$output" ] || { echo "eco.sh: round $round wrote no $output" >&2; exit 1; }
  input=$output
  round=$((round + 1))
done
cp "$input" "$dir/9_eco.odb.tmp"
mv "$dir/9_eco.odb.tmp" "$dir/9_eco.odb"
