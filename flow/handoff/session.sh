#!/usr/bin/env bash
# ============================================================================
# session.sh : one read-back session with its verdict lines
# ============================================================================
# Usage: session.sh LABEL LOG COMMAND...
# A reader's warning that something was not found or not linked fails the
# session as well, since the readers go on past it.
label=$1
log=$2
shift 2

env "$@" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|NOTE) " "$log"
failed=0
if [ $status -ne 0 ]; then
  failed=1
  grep -q "^FAIL" "$log" || echo "FAIL  $label: ended with status $status and no verdict"
fi
faults=$(grep -E "not found|black box|ERROR|^Error" "$log" | head -n 5)
if [ -n "$faults" ]; then
  failed=1
  echo "$faults" | sed "s/^/FAIL  $label: reader says /"
fi
if ! grep -q "^PASS" "$log" && [ $failed = 0 ]; then
  failed=1
  echo "FAIL  $label: no verdict in $log"
fi
exit $failed
