#!/bin/bash
# The team's EDA tools must be on PATH before CI starts
set -euo pipefail

for tool in gatesyn laypnr eqcheck poppy; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
