#!/usr/bin/env python3
"""Copy the column pass with output time 1 skipped, so its requests leave the order of the delay generator."""

import sys

source, target = sys.argv[1], sys.argv[2]
pattern = "next_time <= next_time + 12'd1;"
text = open(source).read()
if text.count(pattern) != 1:
    sys.exit(f"skip_output_time: '{pattern}' found {text.count(pattern)} times in {source}, expected once")
open(target, "w").write(text.replace(pattern, "next_time <= next_time + ((next_time == 12'd0) ? 12'd2 : 12'd1);"))
print(f"skip_output_time: output time 1 of {source} skipped in {target}")
