#!/usr/bin/env bash
# ============================================================================
# install_tools.sh   Install the packages that the checks use
# ============================================================================
set -euo pipefail

# ----------------------------------------------------------------------------
# Installed tools that the project needs and cannot install
# ----------------------------------------------------------------------------
missing=0
for tool in signoff yosys openroad verilator iverilog klayout; do
    if ! command -v "${tool}" >/dev/null 2>&1; then
        echo "install_tools: ${tool} is not on PATH" >&2
        missing=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "${FLOW_HOME}/platforms/asap7" ]; then
    echo "install_tools: FLOW_HOME does not hold the asap7 platform" >&2
    missing=1
fi
if [ "${missing}" -ne 0 ]; then
    exit 1
fi

# ----------------------------------------------------------------------------
# Python packages imported by the tests
# ----------------------------------------------------------------------------
if ! python3 -c "import pytest" >/dev/null 2>&1; then
    python3 -m pip install --quiet pytest
fi
if ! python3 -c "import klayout.db" >/dev/null 2>&1; then
    python3 -m pip install --quiet klayout
fi
