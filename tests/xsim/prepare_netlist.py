"""Writes the synthesized netlist for Icarus, optionally with the synchronous reset of one flop removed."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ +(\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out"}
RESET_PORTS = {"rst_core_n", "rst_fe_n", "rst_reg_n"}
FUNCTIONAL_PORTS = {"test_mode": 0, "scan_en": 0}


class Cell:
    def __init__(self, match):
        self.master, name, pin_text = match.groups()
        self.name = name.strip().lstrip("\\")
        self.master_span = match.span(1)
        self.pin_span = match.span(3)
        self.changed = False
        self.pins = {pin: net.strip() for pin, net in PIN.findall(pin_text)}
        self.function = re.sub(r"_ASAP7_75t_\w+$", "", self.master)
        self.function = re.match(r"(.*?)(x\d.*)?$", self.function).group(1)

    def inputs(self):
        return {pin: net for pin, net in self.pins.items() if pin not in OUTPUT_PINS}


# three-valued logic, None for unknown
def logic_and(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def logic_or(values):
    if 1 in values:
        return 1
    return None if None in values else 0


def logic_not(value):
    return None if value is None else 1 - value


def evaluate(function, pins):
    """Value of a kit cell's output from its function name and input pin values."""
    if function == "TIEHI":
        return 1
    if function == "TIELO":
        return 0
    if function == "BUF":
        return pins["A"]
    if function == "INV":
        return logic_not(pins["A"])
    simple = re.fullmatch(r"(N?AND|N?OR)\d", function)
    if simple:
        values = list(pins.values())
        value = logic_and(values) if "AND" in function else logic_or(values)
        return logic_not(value) if function.startswith("N") else value
    if function in ("XOR2", "XNOR2"):
        if pins["A"] is None or pins["B"] is None:
            return None
        return pins["A"] ^ pins["B"] ^ (function == "XNOR2")
    if function == "MAJ":
        values = [pins["A"], pins["B"], pins["C"]]
        if values.count(1) >= 2:
            return 1
        return 0 if values.count(0) >= 2 else None
    compound = re.fullmatch(r"(AO|OA)(I?)\d+", function)
    if compound:
        groups = {}
        for pin, value in pins.items():
            groups.setdefault(pin[0], []).append(value)
        if compound.group(1) == "AO":
            value = logic_or([logic_and(group) for group in groups.values()])
        else:
            value = logic_and([logic_or(group) for group in groups.values()])
        return logic_not(value) if compound.group(2) else value
    raise ValueError(f"no function known for {function}")


def is_combinational(cell):
    sequential = cell.function.startswith(("DFF", "ICG", "SDF", "DHL", "DLL"))
    return cell.master.endswith(("_R", "_L", "_SL")) and not sequential


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = [Cell(match) for match in INSTANCE.finditer(text)]
        self.driver = {}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.driver[net] = cell

    def values(self, in_reset):
        """Net values in func mode with every domain in reset, or with every domain out of it."""
        known = dict(FUNCTIONAL_PORTS)
        for port in RESET_PORTS:
            known[port] = 0 if in_reset else 1
        for cell in self.cells:
            if cell.function == "DFFASRHQN" and cell.pins.get("RESETN") in RESET_PORTS:
                known[cell.pins["QN"]] = 1 if in_reset else 0
        return known

    def value(self, net, known):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'[hb]([01])", current)
            cell = self.driver.get(current)
            if constant:
                known[current] = int(constant.group(1))
            elif cell is None or not is_combinational(cell):
                known[current] = None
            else:
                missing = [n for n in cell.inputs().values() if n not in known]
                if missing and current not in visiting:
                    visiting.add(current)
                    stack.extend(missing)
                    continue
                # An input still missing on the second visit closes a loop and counts as unknown.
                known[current] = evaluate(cell.function, {p: known.get(n) for p, n in cell.inputs().items()})
            stack.pop()
        return known[net]


def find_flop(netlist, name):
    matches = [cell for cell in netlist.cells if cell.name == name or cell.name.startswith(name + "$")]
    if len(matches) != 1:
        sys.exit(f"prepare_netlist: {len(matches)} flops match '{name}'")
    return matches[0]


def remove_reset(netlist, flop_name):
    """Ties the reset input of the gate nearest the flop's D pin to its value out of reset."""
    flop = find_flop(netlist, flop_name)
    reset_values = netlist.values(in_reset=True)
    run_values = netlist.values(in_reset=False)
    if netlist.value(flop.pins["D"], reset_values) is None:
        sys.exit(f"prepare_netlist: {flop.name} has no synchronous reset to remove")

    # nearest gate first, never past a flop or macro
    queue = [flop.pins["D"]]
    seen = set(queue)
    while queue:
        cell = netlist.driver.get(queue.pop(0))
        if cell is None or not is_combinational(cell):
            continue
        ties = {}
        for pin, net in cell.inputs().items():
            held = netlist.value(net, reset_values)
            free = netlist.value(net, run_values)
            if held is not None and free is not None and held != free:
                ties[pin] = free
        if ties:
            for pin, value in ties.items():
                cell.pins[pin] = f"1'b{value}"
            cell.changed = True
            if netlist.value(flop.pins["D"], netlist.values(in_reset=True)) is not None:
                sys.exit(f"prepare_netlist: tying {cell.name} did not free {flop.name} from reset")
            return flop, cell, ties
        for net in cell.inputs().values():
            if net not in seen:
                seen.add(net)
                queue.append(net)
    sys.exit(f"prepare_netlist: no reset input found in the cone of {flop.name}")


def write(netlist, wrapped, path):
    """Maps LVT and SLVT cells to the RVT models, except the wrapped ones, and writes the changed pins."""
    pieces = []
    position = 0
    for cell in netlist.cells:
        master = cell.master
        if master not in wrapped:
            master = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", master)
        pieces.append(netlist.text[position:cell.master_span[0]])
        pieces.append(master)
        pieces.append(netlist.text[cell.master_span[1]:cell.pin_span[0]])
        if cell.changed:
            pieces.append("\n" + ",\n".join(f"    .{pin}({net})" for pin, net in cell.pins.items()) + "\n  ")
        else:
            pieces.append(netlist.text[cell.pin_span[0]:cell.pin_span[1]])
        position = cell.pin_span[1]
    pieces.append(netlist.text[position:])
    Path(path).write_text("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell models that replace the RVT mapping")
    parser.add_argument("--remove-reset", metavar="FLOP", help="flop instance whose synchronous reset is removed")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    if not netlist.cells:
        sys.exit(f"prepare_netlist: no cells in {args.netlist}")
    wrapped = set()
    for model in args.models:
        wrapped.update(re.findall(r"^module (\w+)", Path(model).read_text(), re.M))

    if args.remove_reset:
        flop, gate, ties = remove_reset(netlist, args.remove_reset)
        pins = ", ".join(f"{pin} to {value}" for pin, value in ties.items())
        print(f"fault: reset of {flop.name} removed, {gate.master} {gate.name} pin {pins}")

    write(netlist, wrapped, args.out)
    print(f"netlist: {len(netlist.cells)} cells written to {args.out}")


if __name__ == "__main__":
    main()
