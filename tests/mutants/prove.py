#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove.py : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
UNITS = "tests/mutants/units.sv"
DEFAULT_WORK = "/var/cache/alder-build/mut/proofs"
PROOF_SECONDS = 900

SEQUENCER = ["rtl/alder_cce_sequencer.sv", "rtl/alder_cce_pair_table.sv"]
DIAG = ["rtl/alder_diag.sv", "rtl/alder_diag_mult.sv", "rtl/alder_sqrt.sv", "rtl/alder_recip.sv"]
LANE_CORE = DIAG + ["rtl/alder_lane_scheduler.sv", "rtl/alder_lane_control.sv"]

# Each mutant names the text it replaces, which must occur exactly once.
PROOFS = {
    "quiet_count": {
        "place": "rtl/alder_cce_sequencer.sv:260",
        "change": "bit 2 of 'quiet_count + 3'd1' stuck at 1",
        "file": "rtl/alder_cce_sequencer.sv",
        "before": "quiet_count <= quiet_count + 3'd1;",
        "after": "quiet_count <= (quiet_count + 3'd1) | 3'b100;",
        "top": "alder_cce_sequencer",
        "files": SEQUENCER,
    },
}

# Proofs that ended undecided so far. --open runs them; each still has to
# end in PROVED before its survivor counts as settled.
OPEN = {
    "compare_valid": {
        "place": "rtl/alder_cce_formatter.sv:178",
        "change": "compare_valid takes 1 in its clear branch",
        "file": "rtl/alder_cce_formatter.sv",
        "before": "compare_valid <= 1'b0;",
        "after": "compare_valid <= 1'b1;",
        "top": "formatter_rules",
        "files": ["rtl/alder_cce_formatter.sv"],
    },
    "compare_valid_rules": {
        "place": "rtl/alder_cce_sequencer.sv",
        "change": "none: the sequencer keeps the rules that the compare_valid proof assumes",
        "top": "sequencer_rules",
        "files": SEQUENCER,
        "property": True,
    },
    "form_scale_n": {
        "place": "rtl/alder_diag.sv:139",
        "change": "form_scale_n ignores clear",
        "file": "rtl/alder_diag.sv",
        "before": "form_scale_n <= 1'b0;",
        "after": "form_scale_n <= next_form && (step_next == 5'd22);",
        "top": "diag_unit",
        "files": DIAG,
    },
    "next_recip": {
        "place": "rtl/alder_diag.sv:135",
        "change": "next_recip stuck at 1",
        "file": "rtl/alder_diag.sv",
        "before": "assign next_recip = (op_next == OP_RECIP);",
        "after": "assign next_recip = 1'b1;",
        "top": "lane_core",
        "files": LANE_CORE,
    },
}

# Mutants that change the ports; each proof must end in a counterexample.
OBSERVABLE = {
    "quiet_count_bit1": {
        "place": "rtl/alder_cce_sequencer.sv:260",
        "change": "bit 1 of 'quiet_count + 3'd1' stuck at 1 (lands after 2 quiet cycles)",
        "file": "rtl/alder_cce_sequencer.sv",
        "before": "quiet_count <= quiet_count + 3'd1;",
        "after": "quiet_count <= (quiet_count + 3'd1) | 3'b010;",
        "top": "alder_cce_sequencer",
        "files": SEQUENCER,
    },
    "compare_valid_rules_free": {
        "place": "rtl/alder_cce_sequencer.sv",
        "change": "none, with reset_n free to pulse low for one cycle during a selection",
        "top": "sequencer_rules",
        "parameters": {"RESET_RULE": 0},
        "files": SEQUENCER,
        "property": True,
    },
}


def fail_setup(message):
    print(f"prove: {message}", file=sys.stderr)
    sys.exit(2)


def make_sources(work, proof):
    gold = os.path.join(work, "gold")
    gate = os.path.join(work, "gate")
    for folder in (gold, gate):
        os.makedirs(folder)
    for path in proof["files"] + [UNITS]:
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            raise RuntimeError(f"missing {path}")
        shutil.copy(source, gold)
        shutil.copy(source, gate)
    if proof.get("property"):
        return
    with open(os.path.join(ROOT, proof["file"])) as handle:
        text = handle.read()
    count = text.count(proof["before"])
    if count != 1:
        raise RuntimeError(f"'{proof['before']}' occurs {count} times in {proof['file']}, not once")
    with open(os.path.join(gate, os.path.basename(proof["file"])), "w") as handle:
        handle.write(text.replace(proof["before"], proof["after"]))


def read_script(side, proof):
    names = " ".join(f"{side}/{os.path.basename(path)}" for path in proof["files"] + [UNITS])
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    return (f"read_slang --top {proof['top']} {parameters} --ignore-assertions --ignore-timing --compat vcs {names}\n"
            f"proc\n"
            f"rename {proof['top']} {side}\n"
            f"design -stash {side}\n")


# Both copies start from zeros. Inputs are free in every cycle, and each
# output bit of the two copies is compared in every cycle. A property proof
# takes one copy, whose single output must stay 0.
def yosys_script(proof):
    if proof.get("property"):
        design = ("plugin -i slang\n"
                  + read_script("gold", proof)
                  + f"design -copy-from gold -as {proof['top']} gold\n"
                  f"hierarchy -top {proof['top']}\n")
    else:
        design = ("plugin -i slang\n"
                  + read_script("gold", proof)
                  + read_script("gate", proof)
                  + "design -copy-from gold -as gold gold\n"
                  "design -copy-from gate -as gate gate\n"
                  "miter -equiv -flatten gold gate miter\n"
                  "hierarchy -top miter\n")
    return (design
            + "flatten\n"
            "memory_map\n"
            "opt_clean\n"
            "zinit -all\n"
            "setundef -undriven -anyseq\n"
            "techmap\n"
            "opt -fast\n"
            "simplemap\n"
            "dffunmap\n"
            "aigmap\n"
            "opt_clean\n"
            "setundef -zero\n"
            "tee -o miter.stat stat\n"
            "write_aiger -zinit miter.aig\n")


def run_proof(name, proof, work_root, seconds):
    work = os.path.join(work_root, name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    start = time.time()
    try:
        make_sources(work, proof)
    except (OSError, RuntimeError) as error:
        return "ERROR", str(error), 0.0
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(yosys_script(proof))
    with open(os.path.join(work, "yosys.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "miter.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.isfile(os.path.join(work, "miter.aig")):
        return "ERROR", f"miter build failed, see {work}/yosys.log", time.time() - start

    # dprove: bounded check, then induction over matched signals, then PDR
    command = ["prlimit", f"--cpu={seconds + 300}", "yosys-abc", "-c", f"read_aiger miter.aig; print_stats; dprove -v -T {seconds}"]
    with open(os.path.join(work, "dprove.cmd"), "w") as handle:
        handle.write(f"cd {work} && " + " ".join(f"'{part}'" if " " in part else part for part in command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds + 400)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nprove: time-out\n"
    with open(os.path.join(work, "dprove.log"), "w") as handle:
        handle.write(output)
    elapsed = time.time() - start

    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", output)
    size = f"{stats.group(3)} latches, {stats.group(4)} AND nodes" if stats else "size unread"
    if re.search(r"^Networks are equivalent", output, re.M):
        return "PROVED", f"{'property holds' if proof.get('property') else 'equivalent'} ({size})", elapsed
    failed = re.search(r"Output \d+ of miter \S+ was asserted in frame (\d+)", output)
    if re.search(r"Networks are NOT EQUIVALENT", output) and failed:
        return "DIFFERS", f"counterexample in frame {failed.group(1)} ({size})", elapsed
    return "UNDECIDED", f"no verdict, see {work}/dprove.log ({size})", elapsed


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of the surviving mutants")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--observable", action="store_true",
                        help="run the mutants that change the ports; each must end in a counterexample")
    parser.add_argument("--open", action="store_true", help="run the proofs that ended undecided so far")
    parser.add_argument("--list", action="store_true", help="list the proofs")
    parser.add_argument("--work", default=os.environ.get("MUTANT_PROOF_DIR", DEFAULT_WORK))
    parser.add_argument("--seconds", type=int, default=PROOF_SECONDS, help="time of the closing reachability step of one proof")
    arguments = parser.parse_args()

    table = OBSERVABLE if arguments.observable else OPEN if arguments.open else PROOFS
    if arguments.list:
        for name, proof in table.items():
            print(f"{name:20s} {proof['place']:34s} {proof['change']}")
        return 0
    for tool in ("yosys", "yosys-abc", "prlimit"):
        if shutil.which(tool) is None:
            fail_setup(f"{tool} is not on PATH")
    names = arguments.names or list(table)
    for name in names:
        if name not in table:
            fail_setup(f"unknown proof {name}; --list names them")
    os.makedirs(arguments.work, exist_ok=True)

    passed = 0
    failed = 0
    for name in names:
        proof = table[name]
        verdict, detail, elapsed = run_proof(name, proof, arguments.work, arguments.seconds)
        good = verdict == ("DIFFERS" if arguments.observable else "PROVED")
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name:20s} {verdict:9s} {elapsed:7.1f} s  {proof['place']}: {detail}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
