import argparse
import json
import os
import re
import shutil
import sys

import cell_models
import runner

CHECK = "x_after_reset"
MODEL = "sim/fakeregfile_128x64.sv"
CLOCKS = ("clk", "hclk")


def snapshot(netlists, work):
    # Copy each netlist first, because a level's synth.v can be rewritten while the check runs,
    # and the cell models and the simulation must read the same version.
    copies, modules = [], set()
    for index, path in enumerate(netlists):
        copy = os.path.join(work, f"netlist_{index}_{os.path.basename(path)}")
        shutil.copyfile(path, copy)
        with open(copy) as handle:
            text = handle.read()
        if not text.rstrip().endswith("endmodule"):
            runner.fail(CHECK, f"{path} does not end with endmodule")
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        copies.append(copy)
    return copies, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description, for the top, clocks and RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="simulate these netlists with the kit's cell models in place of the design's RTL")
    parser.add_argument("--case", help="a file from tests/cases with plusargs, one a line")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if not os.path.isfile(arguments.design):
        runner.fail(CHECK, f"missing {arguments.design}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    if design["top"] != "sfb_top":
        runner.fail(CHECK, f"{arguments.design} names top {design['top']}, the testbench drives sfb_top")
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    for clock in CLOCKS:
        if clock not in periods:
            runner.fail(CHECK, f"{arguments.design} gives no period for {clock}")
    plusargs = [f"+{clock}_ns={periods[clock]}" for clock in CLOCKS]
    if arguments.case:
        with open(arguments.case) as handle:
            plusargs += handle.read().split()

    sources = arguments.netlist or design["files"]
    for path in sources + [MODEL]:
        if not os.path.isfile(path):
            runner.fail(CHECK, f"missing {path}")

    # gate level
    seconds = 300
    if arguments.netlist:
        netlists, modules = snapshot(arguments.netlist, arguments.work)
        if design["top"] not in modules:
            runner.fail(CHECK, f"no module {design['top']} in {' '.join(arguments.netlist)}")
        models = os.path.join(arguments.work, "cell_models.v")
        skipped = sorted(modules | {"fakeregfile_128x64"})
        runner.run(CHECK, [sys.executable, cell_models.__file__, "--output", models,
                           *sum((["--netlist", path] for path in netlists), []),
                           *sum((["--skip", module] for module in skipped), [])],
                   os.path.join(arguments.work, "cell_models.log"), 600)
        sources = [models, *netlists]
        seconds = 1800
        print(f"{CHECK}: gate level, {' '.join(arguments.netlist)} at clk {periods['clk']} ns, hclk {periods['hclk']} ns")
    sources = [*sources, MODEL, "checks/x_after_reset_tb.sv"]

    image = os.path.join(arguments.work, "x_after_reset.vvp")
    log = os.path.join(arguments.work, "x_after_reset.log")
    runner.run(CHECK, ["iverilog", "-g2012", "-s", "x_after_reset_tb", "-o", image, *sources],
               os.path.join(arguments.work, "iverilog.log"), seconds)
    runner.run(CHECK, ["vvp", "-n", image, *plusargs], log, seconds)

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
