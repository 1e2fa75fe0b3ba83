#!/usr/bin/env python3
"""Copy a routed DEF with one flip-flop of chain 3 moved into chain 4, which lengthens chain 4 by one."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import Checks, check_chains, read_def

source, target = sys.argv[1], sys.argv[2]
design = read_def(source)
chains = check_chains(Checks(), design, None)
pin_net = design["pin_net"]
escaped = {name.replace("\\", ""): name for name in design["components"]}


def direct(driver, load):
    """The net of a link from driver's QN straight to load's SI, without buffers."""
    net = pin_net.get((driver, "QN"))
    return net if net is not None and pin_net.get((load, "SI")) == net else None


# a flip-flop of chain 3 with direct links on both sides, and a direct link of chain 4
moved = nearest = None
members = [escaped[name] for name in chains[3]]
for index in range(1, len(members) - 1):
    before, flop, after = members[index - 1:index + 2]
    if direct(before, flop) and direct(flop, after):
        moved = (before, flop, after)
        break
members = [escaped[name] for name in chains[4]]
for index in range(1, len(members)):
    if direct(members[index - 1], members[index]):
        nearest = (members[index - 1], members[index])
        break
if moved is None or nearest is None:
    sys.exit(f"long_chain: no direct scan links to rewire in {source}")

# chain 3 skips the flip-flop, and chain 4 takes it in front of its next member
before, flop, after = moved
driver, load = nearest
edits = {
    pin_net[(before, "QN")]: (f"( {flop} SI )", f"( {after} SI )"),
    pin_net[(flop, "QN")]: (f"( {after} SI )", f"( {load} SI )"),
    pin_net[(driver, "QN")]: (f"( {load} SI )", f"( {flop} SI )"),
}
done = set()
section = False
net = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        text = line.strip()
        if text.startswith("NETS "):
            section = True
        elif text == "END NETS":
            section = False
        elif section and text.startswith("- "):
            net = text.split()[1]
        if section and net in edits and edits[net][0] in line:
            line = line.replace(edits[net][0], edits[net][1], 1)
            done.add(net)
        writer.write(line)
if done != set(edits):
    sys.exit(f"long_chain: {len(done)} of 3 links rewired in {target}")
moved_name = flop.replace("\\", "")
print(f"long_chain: {moved_name} moved from chain 3 to chain 4 in {target}")
