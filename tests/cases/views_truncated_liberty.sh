#!/usr/bin/env bash
# Bad input for scripts/check_views: the SS timing model of a copy of the views, cut after two fifths of its bytes.
set -euo pipefail
library=$1/mmse_solver_SS.lib
size=$(stat -L -c %s "$library")
head -c $((size * 2 / 5)) "$library" > "$library.cut"
mv -f "$library.cut" "$library"
