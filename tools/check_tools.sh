#!/usr/bin/env bash
# Fails unless every tool that the build and sign-off call is on PATH
set -euo pipefail

missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta klayout verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
