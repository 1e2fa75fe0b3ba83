#!/usr/bin/env python3
"""Copy a netlist with one scan input tied to 0, which cuts its chain."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not pins:
    sys.exit(f"cut_chain: no scan input in {source}")
pin = pins[len(pins) // 2]
start = text.rfind(";", 0, pin.start()) + 1
instance = text[start:pin.start()].split()[1]
open(target, "w").write(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
print(f"cut_chain: scan input of {instance} tied to 0 in {target}")
