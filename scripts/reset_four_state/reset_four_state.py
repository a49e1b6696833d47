#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_four_state.py
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CHECKED = 50

# Control outputs of each level, and those that must start at X
LEVELS = {
    "mauke_fr": {
        "outputs": ["setup_ready", "quad_valid", "axi_phase", "s_axi_awready", "s_axi_wready",
                    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"],
        "start_unknown": ["s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"],
        "sequence": r"axi_clk rising edges with s_axi_aresetn low after rst_n rose 2,",
    },
    "mauke_tile": {
        "outputs": ["northbound_out_valid"],
        "start_unknown": ["northbound_out_valid"],
        "sequence": r"core reset 4 cycles,",
    },
}


class CheckError(Exception):
    pass


def run_level(level, rtl_root, build, timeout):
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join("designs", f"{level}.json")) as stream:
        files = json.load(stream)["files"]
    sources = [os.path.join(rtl_root, path) for path in files]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"{level}: RTL file {path} not found")

    # Build
    bench = f"reset_four_state_{level}_tb"
    program = os.path.join(build, f"{level}.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", bench,
               os.path.join(here, f"{bench}.v"), os.path.join(here, "reset_four_state_monitor.v")] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, f"{level}_compile.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{level}: iverilog failed: {(result.stdout + result.stderr).strip()[-400:]}")

    # Run
    log = os.path.join(build, f"{level}_simulation.log")
    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: simulation did not end within {timeout} s")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{level}: vvp exited with {result.returncode}, see {log}")
    if not re.search(r"^RESET FOUR STATE END$", result.stdout, flags=re.M):
        raise CheckError(f"{level}: simulation ended early, see {log}")
    if result.stderr.strip():
        raise CheckError(f"{level}: vvp wrote to stderr, see {log}")
    for line in result.stdout.splitlines():
        if not re.match(r"(START|SEQUENCE|OUTPUT) |RESET FOUR STATE END$|\S+:\d+: \$finish called at ", line):
            raise CheckError(f"{level}: unexpected simulator line: {line[:120]}")

    # Premises: an unknown start and the reset sequence as stated
    start = re.search(r"^START cycle 0 (.*)$", result.stdout, flags=re.M)
    if start is None:
        raise CheckError(f"{level}: no start line, see {log}")
    start_values = dict(re.findall(r"(\w+) ([01xz]+)", start.group(1)))
    known_at_start = [name for name in LEVELS[level]["start_unknown"] if "x" not in start_values.get(name, "")]
    if known_at_start:
        raise CheckError(f"{level}: {', '.join(known_at_start)} known before any clock edge, so the start was not unknown")
    sequence = re.search(r"^SEQUENCE (.*)$", result.stdout, flags=re.M)
    if sequence is None or not re.search(LEVELS[level]["sequence"], sequence.group(1)):
        raise CheckError(f"{level}: reset sequence not as stated: {sequence.group(1) if sequence else 'no line'}")
    print(f"{level}: {sequence.group(1)}")

    # Outputs
    results = {}
    for match in re.finditer(r"^OUTPUT (\S+)\s+checked (\d+) unknown (\d+) first (-?\d+)$", result.stdout, flags=re.M):
        results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    failed = []
    for name in LEVELS[level]["outputs"]:
        if name not in results:
            raise CheckError(f"{level}: no result for {name}, see {log}")
        checked, unknown, first = results[name]
        if checked != CHECKED:
            raise CheckError(f"{level}: {name} checked in {checked} cycles, not {CHECKED}")
        if unknown:
            print(f"{level}: {name:<22} unknown in {unknown} of {checked} cycles, first in cycle {first}")
            failed.append(name)
        else:
            print(f"{level}: {name:<22} known in all {checked} cycles")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), required=True)
    parser.add_argument("--rtl-root", default=".")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    verdict = f"RESET FOUR STATE {' '.join(arguments.level)}"
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        os.makedirs(arguments.build, exist_ok=True)
        failed = []
        for level in arguments.level:
            failed += [f"{level}.{name}" for name in run_level(level, arguments.rtl_root, arguments.build, arguments.timeout)]
        if failed:
            raise CheckError(f"unknown after reset: {', '.join(failed)}")
        print(f"{verdict}: PASS, every control output known in the {CHECKED} cycles after reset")
        return 0
    except CheckError as error:
        print(f"{verdict}: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"{verdict}: FAIL, the check crashed: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
