#!/usr/bin/env python3
"""Copy the transpose with its write register left full after the bank write."""

import sys

source, target = sys.argv[1], sys.argv[2]
pattern = "end else if (drop | word_write) begin"
text = open(source).read()
if text.count(pattern) != 1:
    sys.exit(f"hold_written_word: '{pattern}' found {text.count(pattern)} times in {source}, expected once")
open(target, "w").write(text.replace(pattern, "end else if (drop) begin"))
print(f"hold_written_word: write register of {source} kept full after a write in {target}")
