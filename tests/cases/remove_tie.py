#!/usr/bin/env python3
"""Copy a netlist without the tie cell that bit 0 of the revision reads, leaving its net undriven."""

import re
import sys

PREFIX = "u_ctrl_regs.u_rev_tie.g_bit[0]."

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def statement(name):
    match = re.search(r"^[ \t]*\w+[ \t]+\\" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"remove_tie: no instance {name} in {source}")
    return match.start(), text.index(";", match.end()) + 1


def connection(span, pin):
    match = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, *span)
    return match.group(1).strip() if match else None


read_net = connection(statement(PREFIX + "u_read"), "B")
for name, pin in (("u_high", "H"), ("u_low", "L")):
    start, end = statement(PREFIX + name)
    if read_net and connection((start, end), pin) == read_net:
        end += text[end:end + 1] == "\n"
        open(target, "w").write(text[:start] + text[end:])
        print(f"remove_tie: {PREFIX}{name} removed, {read_net} left undriven in {target}")
        break
else:
    sys.exit(f"remove_tie: input B of {PREFIX}u_read is on neither tie of bit 0 in {source}")
