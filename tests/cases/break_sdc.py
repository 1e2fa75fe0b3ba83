#!/usr/bin/env python3
"""Copy hand-off constraints with in_valid misspelt and the line bus output delays left out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, misspelt = re.subn(r"\{in_valid\}", "{in_vaild}", text)
text, dropped = re.subn(r"^set_output_delay .*\{out_data\[\d+\]\}\]\n", "", text, flags=re.M)
if not misspelt or not dropped:
    sys.exit(f"break_sdc: {source} has no in_valid or no out_data output delay")
open(target, "w").write(text)
print(f"break_sdc: in_valid misspelt {misspelt} times and {dropped} out_data output delays left out in {target}")
