#!/usr/bin/env bash
set -euo pipefail

# python test runner
if ! python3 -c 'import pytest' 2>/dev/null; then
  python3 -m pip install --quiet pytest
fi
