#!/usr/bin/env python3
"""Reset simulation from X"""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

TOP = "reset_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_tb.sv")


def say(text):
    print(f"reset: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a flat netlist, or 'rtl' for the sources that design.json lists")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--build", required=True, help="folder for the run")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="simulator command, with {top} and {files} in place of the top and the file list")
    parser.add_argument("--cycles", type=int, default=2000, help="cycles to watch after the reset")
    args = parser.parse_args()

    # inputs
    if args.design == "rtl":
        try:
            sources = json.load(open("design.json"))["files"]
        except (OSError, ValueError, KeyError) as error:
            say(f"FAIL cannot read the sources from design.json: {error}")
            return 1
    else:
        sources = [args.design]
    for path in sources + [args.cells]:
        if not os.path.isfile(path):
            say(f"FAIL no file {path}")
            return 1
    if "{top}" not in args.simulator or "{files}" not in args.simulator:
        say(f"FAIL the simulator command '{args.simulator}' lacks {{top}} or {{files}}")
        return 1
    macros = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    if not macros:
        say(f"FAIL no macro models in {args.models}")
        return 1

    # file list for the bench
    os.makedirs(args.build, exist_ok=True)
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as out:
        out.write(f"-f {os.path.abspath(args.cells)}\n")
        for path in macros + sources + [BENCH]:
            out.write(os.path.abspath(path) + "\n")

    # run, keeping a log
    command = shlex.split(args.simulator.format(top=TOP, files=files)) + [f"+cycles={args.cycles}"]
    log_path = os.path.join(args.build, "reset.log")
    say(f"simulating {args.design}, log in {log_path}")
    last = ""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"FAIL cannot start the simulator: {error}")
            return 1
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.strip():
                last = line.strip()
        status = process.wait()
    if status != 0 or last != "RESET PASS":
        say(f"FAIL the simulation of {args.design} ended with status {status} and '{last}'")
        return 1
    say(f"pass {args.design}: control outputs known and out_valid low after the reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
