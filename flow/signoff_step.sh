#!/bin/bash
set -u

# verdict over the summary
if [[ $1 == --verdict ]]; then
  summary=$2
  shift 2
  touch "$summary"
  for name in "$@"; do
    if ! grep -q "^$name " "$summary"; then
      printf '%-11s %-4s  %s\n' "$name" FAIL "no result recorded" >> "$summary"
    fi
  done
  echo
  cat "$summary"
  failed=$(awk '$2 != "PASS"' "$summary" | wc -l)
  if (( failed > 0 )); then
    echo "make signoff: $failed of $(wc -l < "$summary") checks not passed"
    exit 1
  fi
  echo "make signoff: every check passed"
  exit 0
fi

summary=$1
shift
pass=""
figure=""
while [[ $1 == --* ]]; do
  case $1 in
    --pass) pass=$2 ;;
    --figure) figure=$2 ;;
    *) echo "signoff_step.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
name=$1
shift
[[ ${1:-} == -- ]] && shift
log=$(dirname "$summary")/logs/$name.log
mkdir -p "$(dirname "$log")"

"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# the check's own last line, without make's messages
verdict=$(grep -v -e '^[[:space:]]*$' -e '^make\(\[[0-9]*\]\)\?: ' "$log" | tail -n 1)
if [[ -n $figure ]] && grep -q -E -e "$figure" "$log"; then
  verdict=$(grep -E -e "$figure" "$log" | tr -s ' ' | paste -s -d ';' | sed 's/;/; /g')
fi
if [[ -z $verdict ]]; then
  verdict="no output, see $log"
fi

# SIGNOFF OPEN and PARTIAL exit with 0, so the verdict line decides
if (( status == 0 )) && [[ -n $pass ]] && ! grep -q -E -e "$pass" <<< "$verdict"; then
  status=1
fi
result=PASS
if (( status != 0 )); then
  result=FAIL
fi
printf '%-11s %-4s  %s\n' "$name" "$result" "$verdict" >> "$summary"
exit "$status"
