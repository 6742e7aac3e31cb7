#!/usr/bin/env bash
# Stop on constraints that match nothing in the flow's logs
set -euo pipefail

pattern='WARNING STA-[0-9]+\] .* not found|does nothing: one of its lists is empty|SDC-002'
echo "Checking $# logs for constraints that match nothing"
if grep -E "$pattern" "$@"; then
  echo "A constraint matches nothing"
  exit 1
fi
echo "Every constraint matched"
