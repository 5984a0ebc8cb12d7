#!/bin/bash
# Summary of make signoff from the halves' status files. Exits 1 unless every half left a
# status file and every line in them passed.
set -u
status=0
failures=()
for file in "$@"; do
  half=$(basename "$file" .status)
  half=${half#signoff_}
  if [ ! -s "$file" ]; then
    echo "signoff summary: $half: no status, its build or sign-off did not run to the end: FAIL"
    failures+=("$half: not run")
    status=1
    continue
  fi
  while IFS= read -r line; do
    echo "signoff summary: $line"
    case "$line" in
      *": PASS"|*" sign-off: PASS: "*) ;;
      *)
        status=1
        name=${line%% *}
        check=${line#"$name "}
        failures+=("$name: ${check%%:*}")
        ;;
    esac
  done < "$file"
done
if [ "$status" -eq 0 ]; then
  echo "make signoff: PASS, both halves signed off and every own check passed"
else
  echo "make signoff: FAIL ($(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g'))"
fi
exit "$status"
