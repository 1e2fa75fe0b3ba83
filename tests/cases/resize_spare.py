#!/usr/bin/env python3
"""Copy a DEF with the first INVx2 spare cell turned into an INVx1 of the same name and place."""

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"^(\s*-\s+spare_\S+\s+)INVx2(_ASAP7_75t_\w+)(\s)")
resized = None
section = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            section = False
        elif section and resized is None:
            match = pattern.match(line)
            if match:
                resized = (line.split()[1], f"INVx2{match.group(2)}", f"INVx1{match.group(2)}")
                line = pattern.sub(r"\1INVx1\2\3", line, count=1)
        writer.write(line)
if resized is None:
    os.remove(target)
    sys.exit(f"resize_spare: no INVx2 spare cell in {source}")
print(f"{resized[0]} resized from {resized[1]} to {resized[2]} in {target}")
