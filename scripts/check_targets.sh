#!/usr/bin/env bash
# ======================================================================
# check_targets.sh
# Target check of each level against the pending list
# ======================================================================

# Usage: check_targets.sh OUT_DIR LEVEL DEF [LEVEL DEF ...]
# A FAIL passes only if its key is a row of signoff/pending.

set -uo pipefail

out_dir=$1
shift
pending_file=${PENDING_FILE:-signoff/pending}
mkdir -p "$out_dir"

# Project rows have a key without a colon
declare -A pending
if [[ -f $pending_file ]]; then
  while read -r key reason; do
    [[ -z $key || $key == \#* || $key == *:* ]] && continue
    pending[$key]=$reason
  done < "$pending_file"
fi

unlisted=()
accepted=()
stale=()
while (( $# >= 2 )); do
  level=$1
  def=$2
  shift 2
  log=$out_dir/$level.log

  TARGETS_LEVEL=$level TARGETS_DEF=$def \
    openroad -no_init -threads 1 -exit scripts/check_targets.tcl > "$log" 2>&1
  grep -E '^(PASS|FAIL) ' "$log"

  if ! grep -q "^check_targets: $level," "$log"; then
    echo "FAIL ${level}_run  the check stopped early, see $log"
    tail -5 "$log"
    unlisted+=("${level}_run")
    continue
  fi

  # A row under which nothing fails has to go, as in the sign-off list
  for key in $(awk '$1 == "PASS" { print $2 }' "$log"); do
    [[ -v pending[$key] ]] && stale+=("$key")
  done

  for key in $(awk '$1 == "FAIL" { print $2 }' "$log"); do
    if [[ -v pending[$key] ]]; then
      accepted+=("$key")
    else
      unlisted+=("$key")
    fi
  done
done

if (( $# != 0 )); then
  echo "check_targets.sh: a level without a DEF"
  exit 2
fi

for key in "${accepted[@]}"; do
  echo "pending: $key (${pending[$key]})"
done
status=0
if (( ${#stale[@]} > 0 )); then
  echo "targets: FAIL, rows in $pending_file that pass now: ${stale[*]}"
  status=1
fi
if (( ${#unlisted[@]} > 0 )); then
  echo "targets: FAIL, not in $pending_file: ${unlisted[*]}"
  status=1
fi
(( status == 0 )) || exit 1
echo "targets: met, or listed in $pending_file"
