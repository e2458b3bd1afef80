#!/usr/bin/env python3
"""Proves a level's placed netlist equal to its RTL with eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
IGNORED = ["TAPCELL_ASAP7_75t_R"]


def libraries():
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found.append(sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))[0])
        found.append(os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    found += [os.path.join(LIB_DIR, "fakeram_256x64.lib"), os.path.join(LIB_DIR, "fakeram7_256x32.lib")]
    return found


# the scan outputs carry the chains, which the RTL ties low: both sides lose them
def drop_output(source, target, port):
    with open(source) as handle:
        text = handle.read()
    header = text.index(");")
    ports = text[:header]
    stripped = re.sub(rf",\s*{port}\b", "", ports) if re.search(rf",\s*{port}\b", ports) else re.sub(rf"\b{port},\s*", "", ports)
    if stripped == ports:
        sys.exit(f"{source}: no port {port} in the module header")
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", r"\1wire\2 " + port + ";", text[header:], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(stripped + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))
    drop_output(arguments.netlist, os.path.join(inputs, "net.v"), "scan_out")

    reference = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.found"), "--remove-port", "scan_out",
                 "--threads", arguments.threads]
    for lib in libraries():
        reference += ["--lib", lib]
    for box in arguments.blackbox:
        reference += ["--blackbox", box]
    reference += [os.path.realpath(source) for source in arguments.sources]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.call(reference, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"the reference could not be written: see {out}/ref.log")

    # an x, an undriven net or a full case of the RTL may take any value
    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    free = kinds & {"x", "undriven", "full_case", "parallel_case"}

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries())}",
        "mode: replace",
        f"golden_x: {'dont_care' if free else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "constants: {scan_en: 0}",
        f"ignored_cells: {quoted(IGNORED)}",
        "hints: ['in/stages']",
        "budget_wall_s: 1800",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=out,
                             stdout=open(os.path.join(out, "eqcheck.out"), "w"), stderr=subprocess.STDOUT)
    verdict = "no verdict line"
    with open(os.path.join(out, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"{arguments.top}: {verdict}")
    sys.exit(status)


if __name__ == "__main__":
    main()
