import argparse
import json
import os
import re

import runner

CHECK = "x_after_reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", help="a file from tests/cases with plusargs, one a line")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open("design.json") as handle:
        sources = json.load(handle)["files"]
    sources += ["sim/fakeregfile_128x64.sv", "checks/x_after_reset_tb.sv"]
    plusargs = []
    if arguments.case:
        with open(arguments.case) as handle:
            plusargs = handle.read().split()
    for path in sources:
        if not os.path.isfile(path):
            runner.fail(CHECK, f"missing {path}")

    image = os.path.join(arguments.work, "x_after_reset.vvp")
    log = os.path.join(arguments.work, "x_after_reset.log")
    runner.run(CHECK, ["iverilog", "-g2012", "-s", "x_after_reset_tb", "-o", image, *sources],
               os.path.join(arguments.work, "iverilog.log"), 300)
    runner.run(CHECK, ["vvp", "-n", image, *plusargs], log, 300)

    with open(log) as handle:
        text = handle.read()
    print(text, end="")
    summary = re.search(r"^x_after_reset: (\d+) core and (\d+) fabric samples after release, (\d+) unknown, (\d+) verdicts", text, re.M)
    if "x_after_reset: finished" not in text or not summary:
        runner.fail(CHECK, f"the simulation did not finish, see {log}")
    core, fabric, unknown, verdicts = map(int, summary.groups())
    if not core or not fabric:
        runner.fail(CHECK, "no sample was taken")
    if unknown:
        runner.fail(CHECK, f"{unknown} samples of control outputs are unknown after reset")
    print(f"{CHECK}: no control output unknown in {core + fabric} samples")


if __name__ == "__main__":
    main()
