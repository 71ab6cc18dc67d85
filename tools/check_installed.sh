#!/bin/sh
# The tools that the build and its checks call, each on PATH.
missing=0
for tool in make python3 tclsh verilator poppy gatesyn laypnr eqcheck openroad klayout signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
