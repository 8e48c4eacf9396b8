#!/usr/bin/env python3
"""Equivalence of the last netlist with the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
JOB = os.path.join(HERE, "helicon_bf.yaml")
SCAN_OUTPUT = "scan_out"
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
EXITS = {1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
         4: "the job, a library or the reference was refused", 5: "eqcheck could not run"}


def say(text):
    print(f"equiv: {text}", flush=True)


def libraries(flow_home):
    """The slow corner as synthesis reads it, LVT flops first, then the macros."""
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
    for vt in ("LVT", "SLVT"):
        files += [f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz"]
    files += [macro + ".lib" for macro in MACROS]
    return [os.path.join(nldm, name) for name in files]


def without_scan_output(text):
    """The netlist with the scan output taken off the ports and kept as a wire."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        raise ValueError(f"no port {SCAN_OUTPUT}")
    kept = ",\n    ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + SCAN_OUTPUT + r"\s*;",
                          r"\1wire\2 " + SCAN_OUTPUT + ";", text, count=1, flags=re.M)
    if not count:
        raise ValueError(f"no declaration of the output {SCAN_OUTPUT}")
    return text


def run(command, cwd, log_path):
    """Run a command, echoing and keeping its output, and give its exit status."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"cannot start {command[0]}: {error}")
            return 5
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the layout, with the scan chains stitched")
    parser.add_argument("folder", help="working folder, emptied first")
    parser.add_argument("--hints", nargs="*", default=[], help="files or folders of synthesis that guide the search")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=3600, help="wall time limit in seconds")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    # inputs
    try:
        design = json.load(open("design.json"))
        top, sources = design["top"], design["files"]
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL cannot read design.json: {error}")
        return 1
    liberty = libraries(args.flow_home)
    for path in [args.netlist] + sources + liberty + args.hints:
        if not os.path.exists(path):
            say(f"FAIL no file {path}")
            return 1

    # Keep the inputs one folder below the working folder and off symbolic links, as eqcheck wants.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # reference without the scan output, which the RTL ties off
    say(f"writing the reference of {top} from {len(sources)} sources")
    command = ["gatesyn", "ref", "--top", top, "--remove-port", SCAN_OUTPUT,
               "--findings", os.path.join(inputs, "findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    for path in liberty:
        command += ["--lib", path]
    status = run(command + sources, os.getcwd(), os.path.join(folder, "ref.log"))
    if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        say(f"FAIL the reference was not written (status {status})")
        return 1
    kinds = sorted({line.split()[0] for line in open(os.path.join(inputs, "findings.txt")) if line.strip()})
    say(f"findings of the reference: {', '.join(kinds)}")

    # netlist copy without the scan output
    try:
        netlist = without_scan_output(open(args.netlist).read())
    except (OSError, ValueError) as error:
        say(f"FAIL cannot prepare {args.netlist}: {error}")
        return 1
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        out.write(netlist)

    # hints, copied in
    hints = []
    for path in args.hints:
        target = os.path.join(inputs, "hints", os.path.basename(os.path.normpath(path)))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(path):
            shutil.copytree(path, target, symlinks=False)
        else:
            shutil.copy(path, target)
        hints.append(os.path.relpath(target, folder))

    # job
    job = open(JOB).read()
    job = job.replace("@LIBERTY@", ", ".join(f"'{path}'" for path in liberty))
    job = job.replace("@HINTS@", ", ".join(f"'{path}'" for path in hints))
    job = job.replace("@THREADS@", str(args.threads)).replace("@BUDGET@", str(args.budget))
    if not hints:
        job = re.sub(r"^hints:.*\n", "", job, flags=re.M)
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write(job)

    # proof; only exit 0 is a pass
    say(f"proving {args.netlist} against the RTL, at most {args.budget} s")
    status = run(["eqcheck", "--config", "job.yaml"], folder, os.path.join(folder, "run.log"))
    if status != 0:
        say(f"FAIL eqcheck ended with status {status}: {EXITS.get(status, 'unknown status')}")
        return 1
    say("pass the netlist equals the RTL with scan_en held at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
