#!/usr/bin/env python3
"""Four-state reset check of the synthesized Kutno-EDG netlist in Icarus."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
BENCH = os.path.join(ROOT, "tb", "fourstate", "fourstate_tb.v")

# The kit's cell models need their primitives beside them
MODELS = [
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]


def run(command, log_path, limit=1800):
    """Returns the exit code, or -1 for a command that is missing or runs over the limit."""
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"{error}\n")
            return -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/kutno_edg/1_synth.v")
    parser.add_argument("--work", default="build/four_state")
    parser.add_argument("plusargs", nargs="*", help="passed to the bench, such as +skip_reset")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, "fourstate.vvp")
    compile_log = os.path.join(arguments.work, "iverilog.log")
    run_log = os.path.join(arguments.work, "vvp.log")
    for path in [arguments.netlist, BENCH, *MODELS]:
        if not os.path.isfile(path):
            print(f"four_state: FAIL: {path} is missing")
            return 1

    # Icarus prints a "sorry" for every edge-sensitive ifnone path in the kit's specify blocks.
    # Those blocks carry no function and are not simulated here, so the warnings are expected.
    started = time.time()
    compiled = run(["iverilog", "-g2012", "-o", image, "-s", "fourstate_tb", BENCH, arguments.netlist, *MODELS],
                   compile_log)
    if compiled != 0:
        print(f"four_state: FAIL: iverilog exit {compiled}, see {compile_log}")
        return 1
    print(f"four_state: compiled {arguments.netlist} in {time.time() - started:.0f} s")

    started = time.time()
    plusargs = [argument if argument.startswith("+") else "+" + argument for argument in arguments.plusargs]
    ran = run(["vvp", "-n", image, *plusargs], run_log)
    with open(run_log) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("unknown control output") or line.startswith("FOURSTATE"):
            print("  " + line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    print(f"four_state: simulated in {time.time() - started:.0f} s, {' '.join(plusargs) or 'with reset'}")
    if ran != 0 or len(verdicts) != 1:
        print(f"four_state: FAIL: vvp exit {ran} with {len(verdicts)} verdicts, see {run_log}")
        return 1
    if not verdicts[0].startswith("FOURSTATE PASS"):
        print("four_state: FAIL")
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
