#!/bin/bash
set -u

# A stage of make signoff runs unless its record in the ledger folder holds
# the content of its present inputs and of its outputs as they stand. A stage
# without inputs always runs and leaves it to make what to rebuild. Before a
# stage runs, its record and its outputs are removed, so that the make rules
# behind it rebuild them. Each stage appends its wall time to times.txt.
if [[ $1 == --stage ]]; then
  name=$2
  shift 2
  ledger=""
  dry=0
  inputs=()
  outputs=()
  while [[ $1 == --* ]]; do
    case $1 in
      --ledger) ledger=$2; shift 2 ;;
      --input) inputs+=("$2"); shift 2 ;;
      --output) outputs+=("$2"); shift 2 ;;
      --dry-run) dry=1; shift ;;
      --) shift; break ;;
      *) echo "signoff_step.sh: unknown option $1" >&2; exit 2 ;;
    esac
  done
  record=$ledger/$name.record
  times=$ledger/times.txt
  (( dry )) || mkdir -p "$ledger"

  # a SPEF's date line changes with every extraction of the same layout
  digest() {
    case $1 in
      *.spef) grep -v '^\*DATE' "$1" | sha256sum | cut -d ' ' -f 1 ;;
      *) sha256sum < "$1" | cut -d ' ' -f 1 ;;
    esac
  }
  local_name() {
    echo "${1#"$PWD"/}"
  }
  log_time() {
    printf '%-18s %s  %s  %7d  %s\n' "$name" "$(date -u -d "@$1" +%FT%TZ)" "$(date -u -d "@$2" +%FT%TZ)" \
      $(( $2 - $1 )) "$3" >> "$times"
  }

  # inputs as they are now
  present=""
  for file in "${inputs[@]}"; do
    if [[ ! -s $file ]]; then
      if (( dry )); then
        echo "stage $name: would run once the stages before it write $(local_name "$file")"
        exit 0
      fi
      echo "stage $name: input $(local_name "$file") is missing or empty"
      now=$(date +%s)
      log_time "$now" "$now" "failed (input $(local_name "$file") missing)"
      exit 1
    fi
    present+="input $(digest "$file") $(local_name "$file")"$'\n'
  done

  reason=""
  if (( ${#inputs[@]} == 0 )); then
    reason="runs every time, with no inputs of its own"
  elif [[ ! -f $record ]]; then
    reason="no record of a finished run"
  elif [[ $(grep '^input ' "$record") != "${present%$'\n'}" ]]; then
    changed=$(diff <(grep '^input ' "$record") <(printf '%s' "$present") | awk '/^>/ { print $4 }' | paste -s -d ' ')
    reason="inputs changed: ${changed:-the list of inputs}"
  else
    for file in "${outputs[@]}"; do
      recorded=$(awk -v file="$(local_name "$file")" '$1 == "output" && $3 == file { print $2 }' "$record")
      if [[ ! -s $file ]]; then
        reason="output $(local_name "$file") is missing"
        break
      elif [[ $(digest "$file") != "$recorded" ]]; then
        reason="output $(local_name "$file") is not the recorded one"
        break
      fi
    done
  fi

  if [[ -z $reason ]]; then
    echo "stage $name: up to date"
    if (( ! dry )); then
      now=$(date +%s)
      log_time "$now" "$now" "up to date"
    fi
    exit 0
  fi
  if (( dry )); then
    echo "stage $name: would run, $reason: $*"
    exit 0
  fi

  echo "stage $name: $reason"
  rm -f "$record"
  if (( ${#inputs[@]} > 0 )); then
    rm -f "${outputs[@]}"
  fi
  start=$(date +%s)
  "$@"
  status=$?
  end=$(date +%s)
  if (( status != 0 )); then
    log_time "$start" "$end" "failed (exit $status)"
    exit "$status"
  fi
  for file in "${outputs[@]}"; do
    if [[ ! -s $file ]]; then
      echo "stage $name: output $(local_name "$file") was not written"
      log_time "$start" "$end" "failed (no $(local_name "$file"))"
      exit 1
    fi
  done
  {
    printf '%s' "$present"
    for file in "${outputs[@]}"; do
      echo "output $(digest "$file") $(local_name "$file")"
    done
  } > "$record"
  log_time "$start" "$end" "ran"
  exit 0
fi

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
