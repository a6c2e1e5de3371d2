#!/bin/bash
# Runs every unit testbench; stops at the first failure.
set -euo pipefail
for script in tests/unit/*/run.sh; do
    echo "== $script"
    bash "$script"
done
