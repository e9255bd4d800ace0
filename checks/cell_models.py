import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_PATTERN = "asap7sc7p5t_*_SS_nldm_*.lib*"
# Flops and clock gates change 10 ps after their clock, so that a register behind a clock gate or
# buffer never takes the value that its neighbour launched at the same edge.
STEP_DELAY = "#0.01"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cells(text, wanted):
    cells = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and name in wanted:
                cells[name] = {"pins": {}, "ff": None, "gate": None}
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[1][1] in cells:
                cell = cells[stack[1][1]]
                if kind == "pin":
                    cell["pins"][name] = {}
                elif kind == "ff":
                    cell["ff"] = {"vars": [part.strip() for part in name.split(",")]}
                elif kind in ("latch", "statetable"):
                    cell["other"] = kind
            continue
        if "}" in line:
            del stack[len(stack) - line.count("}"):]
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", line)
        if not attribute or len(stack) < 2 or stack[1][0] != "cell" or stack[1][1] not in cells:
            continue
        key, value = attribute.group(1), attribute.group(2).strip('"')
        cell = cells[stack[1][1]]
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell["gate"] = value
        elif len(stack) == 3 and stack[2][0] == "pin":
            cell["pins"][stack[2][1]][key] = value
        elif len(stack) == 3 and stack[2][0] == "ff":
            cell["ff"][key] = value
    return cells


def expression(function, names):
    tokens = re.findall(r"\s*(\w+|[!'*&+|^()])", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"unparsed function {function!r}")
    out = []
    for token in tokens:
        if token in ("0", "1"):
            out.append("1'b" + token)
        elif re.fullmatch(r"\w+", token):
            if token not in names:
                raise ValueError(f"unknown name {token} in {function!r}")
            out.append(names[token])
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "'":
            raise ValueError(f"postfix complement in {function!r}")
        else:
            out.append(token)
    return "".join(out)


def model(name, cell):
    pins = {pin: attributes for pin, attributes in cell["pins"].items() if attributes.get("direction") in ("input", "output")}
    ports = ", ".join(f"{pins[pin]['direction']} {pin}" for pin in pins)
    names = {pin: pin for pin in pins}
    body = []
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate {cell['gate']}")
        clock = next(pin for pin, a in pins.items() if a.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, a in pins.items() if a.get("clock_gate_enable_pin") == "true" or a.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, a in pins.items() if a.get("clock_gate_out_pin") == "true")
        body += ["  reg open;",
                 f"  always @(*) if (!{clock}) open <= {STEP_DELAY} {' | '.join(enables)};",
                 f"  assign {output} = {clock} & open;"]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"]
        names.update({state: state, inverse: f"~{state}"})
        body.append(f"  reg {state};")
        if ff["clocked_on"] not in pins:
            raise ValueError(f"{name}: clocked_on {ff['clocked_on']!r}")
        events = [f"posedge {ff['clocked_on']}"]
        branches = []
        for role, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if role in ff:
                body.append(f"  wire {role} = {expression(ff[role], names)};")
                events.append(f"posedge {role}")
                branches.append((role, value))
        if len(branches) == 2:
            both = {"L": "1'b0", "H": "1'b1"}[ff.get("clear_preset_var1", "L")]
            branches.insert(0, ("clear & preset", both))
        body.append(f"  always @({' or '.join(events)})")
        for index, (condition, value) in enumerate(branches):
            body.append(f"    {'if' if index == 0 else 'else if'} ({condition}) {state} <= {STEP_DELAY} {value};")
        body.append(f"    {'else ' if branches else ''}{state} <= {STEP_DELAY} {expression(ff['next_state'], names)};")
    elif "other" in cell:
        raise ValueError(f"{name}: no model for a {cell['other']}")
    for pin, attributes in pins.items():
        if attributes["direction"] == "output" and not cell["gate"]:
            if "function" not in attributes:
                raise ValueError(f"{name}: output {pin} has no function")
            body.append(f"  assign {pin} = {expression(attributes['function'], names)};")
    return "\n".join([f"module {name} ({ports});", *body, "endmodule", ""])


def used_cells(netlists):
    used, connected, modules = set(), set(), set()
    for path in netlists:
        text = read_text(path)
        modules |= set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
        for cell, opening in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*(\S)", text, re.M):
            used.add(cell)
            if opening != ")":
                connected.add(cell)
    used -= modules | {"module"}
    return used, used - connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere, such as SRAMs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(platform, LIBRARY_PATTERN)))
    if not libraries:
        sys.exit(f"cell_models: no Liberty in {platform}")
    used, empty = used_cells(arguments.netlist)
    wanted = used - set(arguments.skip)
    cells = {}
    for path in libraries:
        cells.update(parse_cells(read_text(path), wanted - set(cells)))

    # Physical cells such as taps have no Liberty and no signal pin.
    missing = wanted - set(cells) - empty
    if missing:
        sys.exit(f"cell_models: no Liberty for {' '.join(sorted(missing))}")
    text = ["// generated by checks/cell_models.py from the kit's Liberty", "`timescale 1ns/1ps", ""]
    for name in sorted(wanted):
        text.append(model(name, cells[name]) if name in cells else f"module {name} ();\nendmodule\n")
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell_models: {len(wanted)} cells from {len(libraries)} Liberty files into {arguments.output}")


if __name__ == "__main__":
    main()
