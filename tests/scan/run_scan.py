#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import shlex
import subprocess
import sys

CHAINS = 16
LIMIT = 1500
TOP = "scan_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv")


def say(text):
    print(f"scan: {text}", flush=True)


def read_chains(path):
    """Each chain's flop count and the parity of the inversions in front of its scan output."""
    rows = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "cell", "inversions"]:
            raise ValueError(f"unexpected header {header}")
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise ValueError(f"line {number} has {len(words)} fields")
            chain, position, instance, cell, inversions = words
            rows.setdefault(int(chain), []).append((int(position), instance, cell, int(inversions)))
    if sorted(rows) != list(range(CHAINS)):
        raise ValueError(f"chains {sorted(rows)}, 0 to {CHAINS - 1} expected")
    table = []
    for chain in range(CHAINS):
        entries = sorted(rows[chain])
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise ValueError(f"chain {chain} has gaps in its positions")
        *flops, port = entries
        if port[2] != "port" or port[1] != f"scan_out[{chain}]" or any(entry[2] == "port" for entry in flops):
            raise ValueError(f"chain {chain} does not end on scan_out[{chain}]")
        if not 0 < len(flops) <= LIMIT:
            raise ValueError(f"chain {chain} has {len(flops)} flops")
        table.append((len(flops), port[3] % 2))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with stitched chains")
    parser.add_argument("chains", help="chain file of the scan stage")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--build", required=True, help="folder for the run")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD", ""),
                        help="simulator command, with {top} and {files} in place of the top and the file list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # inputs
    for label, path in (("netlist", args.netlist), ("chain file", args.chains), ("cell list", args.cells)):
        if not os.path.isfile(path):
            say(f"FAIL no {label} {path}")
            return 1
    if "{top}" not in args.simulator or "{files}" not in args.simulator:
        say(f"FAIL the simulator command '{args.simulator}' lacks {{top}} or {{files}}")
        return 1
    macros = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    if not macros:
        say(f"FAIL no macro models in {args.models}")
        return 1
    try:
        table = read_chains(args.chains)
    except (OSError, ValueError, StopIteration) as error:
        say(f"FAIL cannot read {args.chains}: {error}")
        return 1
    say(f"{len(table)} chains of {min(length for length, _ in table)} to {max(length for length, _ in table)} flops, "
        f"{sum(parity for _, parity in table)} of them inverting")

    # chain table and file list for the bench
    os.makedirs(args.build, exist_ok=True)
    table_file = os.path.join(args.build, "chains.hex")
    with open(table_file, "w") as out:
        for length, parity in table:
            out.write(f"{(parity << 16) | length:08x}\n")
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as out:
        out.write(f"-f {os.path.abspath(args.cells)}\n")
        for path in macros + [args.netlist, BENCH]:
            out.write(os.path.abspath(path) + "\n")

    # run, keeping a log
    command = shlex.split(args.simulator.format(top=TOP, files=files)) + [
        f"+chains={os.path.abspath(table_file)}", f"+seed={args.seed}"]
    log_path = os.path.join(args.build, "scan.log")
    say(f"simulating {args.netlist}, log in {log_path}")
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
    if status != 0 or last != "SCAN PASS":
        say(f"FAIL the simulation ended with status {status} and '{last}'")
        return 1
    say("pass every chain shifts its pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
