#!/usr/bin/env bash
# Bad input for scripts/check_views: a copy of the views without the SPEF.
set -euo pipefail
rm -f "$1/mmse_solver.spef"
