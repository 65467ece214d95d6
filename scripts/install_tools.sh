#!/usr/bin/env bash
# Tool check and install
set -euo pipefail

# report the installed EDA tools, which come with the machine
missing=0
for tool in signoff yosys openroad sta verilator iverilog make python3; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tool: $tool $(command -v "$tool")"
  else
    echo "tool: $tool missing"
    missing=1
  fi
done

# install Debian packages that the checks need
need=""
for package in make rsync; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    need="$need $package"
  fi
done
if [ -n "$need" ]; then
  apt-get update
  apt-get install -y $need
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "tool: FLOW_HOME does not hold the asap7 platform"
  missing=1
fi
exit "$missing"
