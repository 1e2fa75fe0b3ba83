#!/usr/bin/env python3
"""Prove a netlist with stitched scan chains equal to the RTL of design.json with eqcheck."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$", re.M | re.S)


def strip_port(text, top, port):
    header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"equiv: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"equiv: cannot find the declaration of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path, help="work folder; its inputs go one folder below")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--liberty", type=Path, default=Path("build/lib/liberty.tsv"))
    parser.add_argument("--stages", type=Path, default=Path("build/synth/stages"))
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = []
    for row in arguments.liberty.read_text().splitlines():
        corner, _, _, path = row.split("\t")
        if corner == "SS":
            libraries.append(path)
    if not libraries:
        raise SystemExit(f"equiv: no SS library in {arguments.liberty}")
    library_dir = Path(libraries[0]).parent
    libraries += [str(library_dir / f"{macro}.lib") for macro in design["macros"] or []]

    # eqcheck refuses links in its paths and inputs in its own folder
    folder = arguments.folder.resolve()
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)

    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings"), "--remove-port", arguments.scan_out]
    for path in libraries:
        command += ["--lib", path]
    for directory in design.get("inc") or []:
        command += ["-I", directory]
    for name, value in (design.get("defines") or {}).items():
        command += ["-D", f"{name}={value}"]
    command += design["files"]
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"equiv: the reference could not be written (exit {result.returncode})")
        return 5

    netlist = arguments.netlist.read_text()
    netlist = strip_port(PHYSICAL.sub("", netlist), top, arguments.scan_out)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(arguments.stages.resolve(), inputs / "stages")

    # an x of the RTL may take any value where the findings show one
    findings = (inputs / "ref.findings").read_text()
    loose = any(re.match(r"\s*(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        f"constants: {{{constants}}}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"EQUIVALENCE {verdict}: eqcheck exit {result.returncode} on {arguments.netlist}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
