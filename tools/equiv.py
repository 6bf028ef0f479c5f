#!/usr/bin/env python3
"""Proves a gate netlist equal to the RTL, or to an earlier gate netlist of the same design, with
eqcheck, in a job folder of its own."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    """Turns the named outputs of the top into plain wires, as the reference lacks them."""
    for port in ports:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;",
                              rf"wire\g<1>{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--job", required=True, help="job folder, created afresh")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="an earlier gate netlist to compare with, in place of the RTL")
    parser.add_argument("--stages", help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1200", help="budget_wall_s")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    if bool(args.golden) == bool(args.sources):
        sys.exit("equiv: give either the RTL sources or --golden, not both or neither")

    # eqcheck refuses paths through a link and inputs in its working folder
    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    shutil.rmtree(job, ignore_errors=True)
    os.makedirs(inputs)

    if args.golden:
        # a gate netlist as the golden: both designs keep every port, and the library gives
        # the cells' functions
        if args.remove_port or args.stages:
            sys.exit("equiv: --remove-port and --stages go with the RTL, not with --golden")
        shutil.copyfile(args.golden, os.path.join(inputs, "golden.v"))
        golden = ["in/golden.v"]
        candidate = ["in/net.v"]
    else:
        reference = os.path.join(inputs, "ref.v")
        command = [args.gatesyn, "ref", "--top", args.top, "-o", reference,
                   "--findings", os.path.join(inputs, "ref.findings"), "--threads", args.threads]
        for lib in args.lib:
            command += ["--lib", lib]
        for port in args.remove_port:
            command += ["--remove-port", port]
        command += [os.path.realpath(source) for source in args.sources]
        subprocess.run(command, check=True)

        # an x in the reference may need golden_x: dont_care; show such findings rather than guess
        with open(os.path.join(inputs, "ref.findings")) as findings:
            for line in findings:
                if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"]):
                    print(f"equiv: reference finding: {line.strip()}")

        golden = ["in/ref.v", "in/ref.v.boxes"]
        candidate = ["in/net.v", "in/ref.v.boxes"]

    with open(args.netlist) as netlist:
        text = netlist.read()
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(strip_ports(text, args.remove_port))

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    constants = ", ".join(args.const).replace("=", ": ")
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths:",
        f"  - {golden}",
        f"  - {candidate}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        f"coarse_cells: {'false' if args.golden else 'true'}",
        f"clock: [{', '.join(args.clock)}]",
        # with two unrelated clocks the pulse guards are off, so glitches and crossings are unchecked
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as config:
        config.write("\n".join(lines) + "\n")

    # only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal
    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=job)
    print(f"equiv: eqcheck exited {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
