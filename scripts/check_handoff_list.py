#!/usr/bin/env python3
"""Hold the hand-off folder to the file list of the integration notes."""

import argparse
import os
import re
import sys


def listed_files(path, heading):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = lines.index(heading)
    section = []
    for index in range(start + 2, len(lines)):
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]) and lines[index].strip():
            break
        section.append(lines[index])
    files = set()
    for line in section:
        if line.startswith("=") or not line.strip():
            continue
        files.update(name for name in re.findall(r"``([^`\s]+)``", line) if "." in name)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True, help="integration notes")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--heading", default="Hand-off views", help="section that lists the files")
    args = parser.parse_args()

    listed = listed_files(args.doc, args.heading)
    present = {name for name in os.listdir(args.folder) if os.path.isfile(os.path.join(args.folder, name))}
    unlisted = sorted(present - listed)
    missing = sorted(listed - present)
    for name in sorted(present):
        print(f"{os.path.getsize(os.path.join(args.folder, name)):>12}  {name}")
    if unlisted:
        print(f"check_handoff_list: not in {args.doc}: {' '.join(unlisted)}", file=sys.stderr)
    if missing:
        print(f"check_handoff_list: listed in {args.doc} but not written: {' '.join(missing)}", file=sys.stderr)
    if unlisted or missing or not listed:
        return 1
    print(f"check_handoff_list: {len(present)} files, as {args.doc} lists them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
