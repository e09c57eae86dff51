#!/usr/bin/env bash
# Bad input for scripts/check_views: the setup arc of ch_valid in the SS timing model of a copy of the views, 10 ps
# later than the block.
set -euo pipefail
library=$1/mmse_solver_SS.lib
python3 - "$library" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("ch_valid")')
arc = text.index("timing_type : setup_rising;", pin)
end = text.index("}\n      }", arc)
shifted, count = re.subn(r'values\("(-?[\d.]+)"\)', lambda match: 'values("%.5f")' % (float(match.group(1)) + 10),
                         text[arc:end])
if count == 0:
    sys.exit("no setup values under ch_valid in %s" % path)
text = text[:arc] + shifted + text[end:]
open(path + ".shifted", "w").write(text)
PYTHON
mv -f "$library.shifted" "$library"
