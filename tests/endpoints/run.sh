#!/bin/bash
# Unconstrained endpoint check
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export ENDPOINTS_DIR=tests/endpoints
export ENDPOINTS_CHECK="${1:-flow/unconstrained_endpoints.tcl}"
build=build/endpoints
mkdir -p "$build"

# Expect the flow check to count each open endpoint, and to keep a
# warning without a count as unread
failures=0
for case in "one_open 1 0" "two_open 2 0" "unreadable 0 1"; do
  set -- $case
  top=$1
  wording=()
  if [ "$1" = unreadable ]; then
    top=one_open
    wording=(ENDPOINTS_WORDING="There are several unconstrained endpoints.")
  fi
  echo "endpoints: $1, expecting $2 counted and $3 unread"
  log="$build/$1.log"
  if ! env "${wording[@]}" ENDPOINTS_TOP=$top openroad -no_init -no_splash -exit tests/endpoints/run.tcl > "$log" 2>&1; then
    echo "endpoints: FAIL, openroad stopped on $1; see $log"
    failures=$((failures + 1))
    continue
  fi
  grep -E "unconstrained endpoint" "$log" | sed 's/^/  /'
  result=$(grep -E "^ENDPOINTS " "$log")
  if [ "$result" = "ENDPOINTS $2 UNREAD $3" ]; then
    echo "endpoints: $1 gave $2 counted and $3 unread, so the flow check fails as it must"
  else
    echo "endpoints: FAIL, $1 gave '${result:-no count}' for $2 counted and $3 unread"
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "endpoints: FAIL"
  exit 1
fi
echo "endpoints: PASS"
