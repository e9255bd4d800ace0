"""Cells, nets and ports of one mapped module from a Yosys JSON netlist, a Tcl list a line.

    port NAME DIRECTION NET     for each port bit, NAME with its index for a bus
    cell NAME MASTER {PIN NET PIN NET ...}

A net takes a name that Yosys shows for its bit, a port bit's name first.
"""

import argparse
import json
import re
import sys


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:-]+", text) and not text.startswith("{"):
        return "{" + text + "}" if "[" in text or "$" in text else text
    raise ValueError(f"name {text!r} needs quoting that this script does not do")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"].get(arguments.module)
    if module is None:
        sys.exit(f"module_cells: no module {arguments.module} in {arguments.netlist}")

    names = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]" if len(port["bits"]) > 1 else name)
    for hidden in (0, 1):
        for name, net in sorted(module["netnames"].items()):
            if net["hide_name"] != hidden:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    def net_name(bit, where):
        if not isinstance(bit, int):
            sys.exit(f"module_cells: constant {bit} on {where}, where a tie cell was expected")
        return names.get(bit, f"bit{bit}")

    lines = []
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            full = f"{name}[{index}]" if len(port["bits"]) > 1 else name
            lines.append(f"port {tcl_word(full)} {port['direction']} {tcl_word(net_name(bit, full))}")
    for name, cell in sorted(module["cells"].items()):
        if cell["type"].startswith("$"):
            sys.exit(f"module_cells: {name} is an unmapped {cell['type']}")
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"module_cells: {name}/{pin} has {len(bits)} bits")
            pins += [pin, tcl_word(net_name(bits[0], f"{name}/{pin}"))]
        lines.append(f"cell {tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
