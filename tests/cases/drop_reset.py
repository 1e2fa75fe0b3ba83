#!/usr/bin/env python3
"""Copy an RTL unit with its synchronous reset taken out, for the reset check to catch."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
reset = sys.argv[3] if len(sys.argv) > 3 else "rst"
text = open(source).read()
text, count = re.subn(rf"\bif\s*\(\s*{reset}\s*\)", "if (1'b0)", text)
if count == 0:
    sys.exit(f"drop_reset: no 'if ({reset})' in {source}")
open(target, "w").write(text)
print(f"drop_reset: {count} reset branches of {source} disabled in {target}")
