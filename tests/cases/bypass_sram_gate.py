#!/usr/bin/env python3
"""Copy a netlist with one SRAM clock pin moved onto the core clock port, past its gate."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
sram = re.search(r"fakeram_256x64\s+(\\\S+|\w+)\s*\(", text)
if not sram:
    sys.exit(f"bypass_sram_gate: no SRAM in {source}")
pin = re.compile(r"\.clk\s*\(\s*[^()]*?\s*\)").search(text, sram.end())
if not pin:
    sys.exit(f"bypass_sram_gate: SRAM {sram.group(1)} has no clock pin in {source}")
open(target, "w").write(text[:pin.start()] + ".clk(clk_core)" + text[pin.end():])
print(f"bypass_sram_gate: clock pin of {sram.group(1)} on clk_core in {target}")
