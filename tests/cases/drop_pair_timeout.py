#!/usr/bin/env python3
"""Copy the transpose with the timeout of a lone even beat taken out, so the beat waits for its partner."""

import sys

source, target = sys.argv[1], sys.argv[2]
pattern = "wire timeout = pair_valid & ~pair_issued & pair_waited & ~pb_valid;"
text = open(source).read()
if text.count(pattern) != 1:
    sys.exit(f"drop_pair_timeout: '{pattern}' found {text.count(pattern)} times in {source}, expected once")
open(target, "w").write(text.replace(pattern, "wire timeout = 1'b0;"))
print(f"drop_pair_timeout: even beat timeout of {source} disabled in {target}")
