# Mutant proofs

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

SOURCES = ["rtl/hbf_pkg.sv", "rtl/hbf_clock_gate.sv", "rtl/hbf_en_reg.sv", "rtl/hbf_fp_pack.sv",
           "rtl/hbf_fp_mul.sv", "rtl/hbf_fp_add.sv", "rtl/hbf_output_stage.sv"]
CELLS = ["tests/unit/front/ICGx1_ASAP7_75t_L.sv"]

# The two controls run first. "operand" shows that the survivor does change the
# adder's operand register, "broken" is a mutant of the same kind that changes
# the products and with them the outputs.
CASES = [
    {"name": "operand", "mutant": ("adder_a", 0, 2, 0), "differ": ["u_adder.*"],
     "expect": "FAIL", "assertion": "holds_adder_a_q"},
    {"name": "broken", "mutant": ("multiplier_a", 4, 0, 0), "differ": ["adder_a_q", "u_adder.*"],
     "expect": "FAIL", "assertion": "holds_multiplier_a_q"},
    {"name": "survivor", "mutant": ("adder_a", 0, 2, 0), "differ": ["adder_a_q", "u_adder.*"],
     "expect": "PASS", "assertion": None},
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mutants")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("cases", nargs="*", help="cases to run (default: all)")
    return parser.parse_args()


def build_miter(args, case, folder):
    signal, item, bit, value = case["mutant"]
    command = [args.yosys, "-q", "-l", str(folder / "miter.log"), "-y", str(HERE / "output_stage_miter.py"), "--",
               "--signal", signal, "--item", str(item), "--bit", str(bit), "--value", str(value),
               "--output", str(folder / "miter.il")]
    for cell in CELLS:
        command += ["--cell", str(ROOT / cell)]
    for pattern in case["differ"]:
        command += ["--differ", pattern]
    command += [str(ROOT / source) for source in SOURCES]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"  {error}")
        return False
    for line in result.stdout.splitlines():
        if line.startswith("miter:"):
            print(f"  {line}")
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return False
    return True


def prove(args, folder):
    shutil.copy(HERE / "output_stage.sby", folder / "output_stage.sby")
    log = folder / "sby.log"
    with open(log, "w") as stream:
        try:
            subprocess.run([args.sby, "-f", "-j", str(args.jobs), "-d", "proof", "output_stage.sby"],
                           cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            stream.write(f"{error}\n")
    status = folder / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    return verdict, log.read_text()


def run_case(args, case):
    folder = Path(args.build).resolve() / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    signal, item, bit, value = case["mutant"]
    print(f"mutant proofs: {case['name']}: phase[{bit}] stuck at {value} in item {item} of {signal}, "
          f"expecting {case['expect']}", flush=True)
    start = time.time()
    if not build_miter(args, case, folder):
        print(f"mutant proofs: {case['name']}: the miter could not be built")
        return False
    verdict, log = prove(args, folder)
    seconds = time.time() - start
    for line in log.splitlines():
        if "summary:" in line and ("failed assertion" in line or "successful proof" in line):
            print(f"  {line.split('summary:')[1].strip()}")
    print(f"mutant proofs: {case['name']}: {verdict} after {seconds:.0f} s ({folder / 'sby.log'})", flush=True)

    if verdict != case["expect"]:
        return False
    # a control must fail on its own assertion, not on an unrelated one
    if case["assertion"] and f"failed assertion miter.{case['assertion']} " not in log:
        print(f"mutant proofs: {case['name']}: expected the failure at {case['assertion']}")
        return False
    return True


def main():
    args = parse_arguments()
    cases = [case for case in CASES if not args.cases or case["name"] in args.cases]
    if not cases:
        print(f"mutant proofs: no case named {' '.join(args.cases)}")
        return 1
    failed = [case["name"] for case in cases if not run_case(args, case)]
    if failed:
        print(f"MUTANT PROOFS FAIL: {' '.join(failed)}")
        return 1
    print(f"MUTANT PROOFS PASS: {len(cases)} of {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
