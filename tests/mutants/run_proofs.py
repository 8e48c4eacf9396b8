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

OUTPUT_STAGE = {"top": ["--top", "hbf_output_stage"], "proof": "output_stage.sby"}
ADDER = {"top": ["--top", "hbf_fp_add", "--reset", "none"], "proof": "adder.sby"}

# Each survivor's controls run before it. "operand" and "sticky" show that the
# survivor does change a register, "broken" and "hidden" are mutants of the same
# kind that change the outputs.
CASES = [
    {"name": "operand", **OUTPUT_STAGE, "change": "phase[2] stuck at 0 in item 0 of adder_a",
     "mutant": ["--signal", "adder_a", "--item", "0", "--bit", "2", "--value", "0"],
     "differ": ["u_adder.*"], "expect": "FAIL", "assertion": "holds_adder_a_q"},
    {"name": "broken", **OUTPUT_STAGE, "change": "phase[0] stuck at 0 in item 4 of multiplier_a",
     "mutant": ["--signal", "multiplier_a", "--item", "4", "--bit", "0", "--value", "0"],
     "differ": ["adder_a_q", "u_adder.*"], "expect": "FAIL", "assertion": "holds_multiplier_a_q"},
    {"name": "survivor", **OUTPUT_STAGE, "change": "phase[2] stuck at 0 in item 0 of adder_a",
     "mutant": ["--signal", "adder_a", "--item", "0", "--bit", "2", "--value", "0"],
     "differ": ["adder_a_q", "u_adder.*"], "expect": "PASS", "assertion": None},
    {"name": "adder_sticky", **ADDER, "change": "the leading '!zero_a' of hbf_fp_add.sv:97 stuck at 1",
     "mutant": ["--text", "!zero_a", "--at", "hbf_fp_add.sv:97", "--occurrence", "1", "--value", "1"],
     "differ": [], "expect": "FAIL", "assertion": "holds_s1_small"},
    {"name": "adder_hidden", **ADDER, "change": "the leading '!zero_a' of hbf_fp_add.sv:97 stuck at 0",
     "mutant": ["--text", "!zero_a", "--at", "hbf_fp_add.sv:97", "--occurrence", "1", "--value", "0"],
     "differ": ["s1_small"], "expect": "FAIL", "assertion": "holds_y"},
    {"name": "adder_survivor", **ADDER, "change": "the leading '!zero_a' of hbf_fp_add.sv:97 stuck at 1",
     "mutant": ["--text", "!zero_a", "--at", "hbf_fp_add.sv:97", "--occurrence", "1", "--value", "1"],
     "differ": ["s1_small"], "expect": "PASS", "assertion": None},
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
    command = [args.yosys, "-q", "-l", str(folder / "miter.log"), "-y", str(HERE / "mutant_miter.py"), "--",
               *case["top"], *case["mutant"], "--output", str(folder / "miter.il")]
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


def prove(args, case, folder):
    shutil.copy(HERE / case["proof"], folder / case["proof"])
    log = folder / "sby.log"
    with open(log, "w") as stream:
        try:
            subprocess.run([args.sby, "-f", "-j", str(args.jobs), "-d", "proof", case["proof"]],
                           cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            stream.write(f"{error}\n")
    status = folder / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    return verdict, log.read_text()


def run_case(args, case):
    folder = Path(args.build).resolve() / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    print(f"mutant proofs: {case['name']}: {case['change']}, expecting {case['expect']}", flush=True)
    start = time.time()
    if not build_miter(args, case, folder):
        print(f"mutant proofs: {case['name']}: the miter could not be built")
        return False
    verdict, log = prove(args, case, folder)
    seconds = time.time() - start
    for line in log.splitlines():
        if "summary:" in line and any(word in line for word in ("failed assertion", "successful proof",
                                                                "returned PASS")):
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
