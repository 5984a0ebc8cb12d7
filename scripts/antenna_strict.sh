#!/bin/bash
# Antenna check of a GDS, macros included, in which a driver or diode protects a gate only
# from the metal that joins it.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna deck counts a net as protected when any diffusion joins it through any
# metal, so a diode or driver that only a higher metal reaches also clears the lower layers'
# ratios, which the wafer sees before that metal exists. This check runs a run-time copy of
# the kit's deck (written to OUTDIR, never kept in the project) with three changes: no net is
# taken as protected as a whole, the diffusion is read at each layer's step, and a layer's
# metal counts for nothing at a step where a diffusion of over 0.16 um2 already joins the
# gate. The limit, Ant.b's ratio from the kit's rule file (200), is the deck's own.
# OUTDIR gets strict.drc, antenna.lyrdb, antenna.log and summary.txt. The check fails on any
# marker, and on a missing tool or file, a deck that the changes do not fit, a failed run or
# a report that cannot be read.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
fail() { echo "antenna-strict: FAIL: $*" | tee -a "$out/summary.txt"; exit 1; }

mkdir -p "$out"
# klayout reads relative paths from the input layout's folder, so all paths are made absolute.
out=$(cd "$out" && pwd)
: > "$out/summary.txt"
command -v klayout >/dev/null || fail "klayout is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Each change must match where the kit's deck has it, or the copy would not be the stricter
# check that this script describes.
deck=$deck_dir/antenna.drc
[ "$(grep -c 'area(d) > 0.16 ? 1 : 0' "$deck")" = 1 ] || fail "the deck's diode flag is not where expected"
[ "$(grep -c '{ var =>' "$deck")" = 1 ] || fail "the deck's per-layer measurement is not where expected"
[ "$(grep -c 'area(#{var})' "$deck")" = 1 ] || fail "the deck's per-layer ratio is not where expected"
[ "$(grep -c '^ *script_dir = ' "$deck")" = 1 ] || fail "the deck's script_dir line is not where expected"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
if cmp -s "$deck" "$out/strict.drc"; then fail "the copy of the deck is unchanged"; fi

rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd log="$out/deck.log" -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1
rc=$?
echo "antenna-strict: klayout ended with $rc after $(( $(date +%s) - start )) s" | tee -a "$out/summary.txt"
[ $rc = 0 ] || fail "klayout ended with $rc (see $out/antenna.log)"
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" "$gds" <<'EOF' | tee -a "$out/summary.txt"
import sys
import xml.etree.ElementTree as ET
report, gds = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except Exception as error:
    print(f"antenna-strict: FAIL: report {report} cannot be read: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
if not categories:
    print(f"antenna-strict: FAIL: report {report} lists no rule")
    sys.exit(1)
counts = {name: 0 for name in categories}
# The cumulative ratio that each Ant.b and Ant.d step judges.
step_value = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
              "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}
gates = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
    values = [v.text or "" for v in item.iter("value")]
    shape = next((v for v in values if v.startswith(("polygon", "box"))), "no shape")
    figures = {}
    for v in values:
        if v.startswith("[#") and "float:" in v:
            figures[v[2:v.index("]")]] = float(v.split("float:")[1])
    step = name.split("_", 1)[1] if "_" in name else ""
    ratio = figures.get(step_value.get(step, ""), float("nan"))
    first = gates.setdefault(shape, (name, ratio))
    # Keep, for each gate, the lowest layer that it fails.
    if list(counts).index(name) < list(counts).index(first[0]):
        gates[shape] = (name, ratio)
total = sum(counts.values())
print(f"antenna-strict: {gds}: {len(categories)} rules, {total} markers on {len(gates)} gates")
for name in categories:
    if counts[name]:
        print(f"  {name}: {counts[name]} markers")
print("  gates, by their lowest failing step (ratio against the deck's limit), largest first:")
for shape, (name, ratio) in sorted(gates.items(), key=lambda g: -g[1][1] if g[1][1] == g[1][1] else 0)[:25]:
    print(f"    {name:16s} ratio {ratio:8.1f}  gate {shape[:90]}")
if total:
    print("antenna-strict: FAIL")
    sys.exit(1)
print("antenna-strict: PASS")
EOF
exit $?
