#!/usr/bin/env bash
# Packages the project's checks use beyond the machine's EDA tools
set -euo pipefail

apt_packages=()
command -v jq >/dev/null || apt_packages+=(jq)
if [ "${1:-}" = "--model" ]; then
    command -v rumur >/dev/null || apt_packages+=(rumur)
fi
if [ ${#apt_packages[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${apt_packages[@]}"
fi

python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest

for tool in signoff yosys openroad verilator iverilog sby; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
