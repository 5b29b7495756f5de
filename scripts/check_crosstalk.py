#!/usr/bin/env python3
"""Crosstalk glitch estimate on the asynchronous controls."""

import argparse
import heapq
import math
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def progress(text):
    print(f"check_crosstalk: {text}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path.read_text()


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: Liberty text not understood")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise CheckError(f"{path}: Liberty text not understood at its end")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(read_text(path), path))
    stack = []
    root = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            group = stack.pop()
            if not stack:
                root = group
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attrs[name] = value.strip('"')
            continue
        if following != "(":
            raise CheckError(f"{path}: Liberty token {name!r} not understood")
        close = tokens.index(")", index + 2)
        args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, args)
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
            index += 1
            continue
        if index < len(tokens) and tokens[index] == ";":
            index += 1
        if stack:
            stack[-1].attrs.setdefault(name, args)
    if stack or root is None:
        raise CheckError(f"{path}: Liberty groups not closed")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", "").split(",") if item.strip()]


class Table:
    """Lookup table with load on one axis, at the fastest input transition."""

    def __init__(self, group, templates, where):
        template = templates.get(group.args[0], {}) if group.args else {}
        variables = [template.get("variable_1"), template.get("variable_2")]
        index_1 = numbers(group.attrs.get("index_1", template.get("index_1", [])))
        index_2 = numbers(group.attrs.get("index_2", template.get("index_2", [])))
        values = numbers(group.attrs.get("values", []))
        if "total_output_net_capacitance" not in variables:
            raise CheckError(f"{where}: table without a load axis")
        if variables[1] is None:
            self.loads, self.values = index_1, values
        elif variables[0] == "total_output_net_capacitance":
            self.loads = index_1
            self.values = [values[row * len(index_2)] for row in range(len(index_1))]
        else:
            self.loads = index_2
            self.values = values[:len(index_2)]
        if len(self.loads) < 2 or len(self.values) != len(self.loads):
            raise CheckError(f"{where}: table of {len(self.values)} values on {len(self.loads)} loads")

    def segment(self, load):
        for position in range(len(self.loads) - 1):
            if load <= self.loads[position + 1]:
                return position
        return len(self.loads) - 2

    def value(self, load):
        position = self.segment(load)
        low, high = self.loads[position], self.loads[position + 1]
        share = (load - low) / (high - low)
        return self.values[position] + share * (self.values[position + 1] - self.values[position])

    def slope(self, load):
        position = self.segment(load)
        return ((self.values[position + 1] - self.values[position])
                / (self.loads[position + 1] - self.loads[position]))


class Cell:
    def __init__(self, group, templates, path):
        self.name = group.args[0]
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        self.asynchronous = set()
        for pin in group.find("pin") + [pin for bus in group.find("bus") for pin in [bus] + bus.find("pin")]:
            name = pin.args[0]
            direction = pin.attrs.get("direction")
            if direction == "input":
                self.inputs[name] = float(pin.attrs.get("capacitance", 0.0))
            elif direction in ("output", "inout"):
                self.functions[name] = pin.attrs.get("function", "")
                tables = {"delay": [], "transition": []}
                for timing in pin.find("timing"):
                    if timing.attrs.get("timing_type", "combinational") in (
                            "setup_rising", "setup_falling", "hold_rising", "hold_falling",
                            "recovery_rising", "removal_rising", "min_pulse_width"):
                        continue
                    for kind, key in (("cell_rise", "delay"), ("cell_fall", "delay"),
                                      ("rise_transition", "transition"), ("fall_transition", "transition")):
                        for table in timing.find(kind):
                            tables[key].append(Table(table, templates, f"{path}: {self.name}/{name} {kind}"))
                self.outputs[name] = tables
        for storage in group.find("ff") + group.find("latch"):
            for key in ("clear", "preset"):
                self.asynchronous.update(re.findall(r"[A-Za-z_]\w*", storage.attrs.get(key, "")))

    def is_buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = next(iter(self.inputs))
        function = next(iter(self.functions.values())).replace(" ", "")
        return function in (source, f"!{source}", f"({source})", f"{source}'", f"!({source})", f"({source})'")

    def input_cap(self, pin):
        if pin in self.inputs:
            return self.inputs[pin]
        return self.inputs.get(re.sub(r"\[\d+\]$", "", pin), 0.0)

    def output_tables(self, pin):
        tables = self.outputs.get(pin) or self.outputs.get(re.sub(r"\[\d+\]$", "", pin))
        if not tables or not tables["delay"] or not tables["transition"]:
            raise CheckError(f"{self.name}/{pin}: no delay or transition table")
        return tables


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        templates = {}
        for group in root.groups:
            if group.kind.endswith("_template") and group.args:
                templates[group.args[0]] = {key: value for key, value in group.attrs.items()}
        for group in root.find("cell"):
            cells.setdefault(group.args[0], Cell(group, templates, path))
        progress(f"read {len(root.find('cell'))} cells from {path}")
    return cells


# SPEF

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

class Net:
    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.pins = []
        self.ground = 0.0
        self.couplings = {}
        self.resistors = []
        self.driver = None


def parse_spef(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    names = {}
    nets = {}
    pin_net = {}
    units = {"C": None, "R": None}
    header = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
              "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
    section = None
    net = None
    raw_couplings = []

    def node_name(node):
        if node.startswith("*"):
            head, _, tail = node[1:].partition(":")
            if head not in names:
                raise CheckError(f"{path}:{number}: name index *{head} not in the name map")
            return names[head] + (f":{tail}" if tail else "")
        return node.replace("\\", "")

    def number_of(text):
        if not NUMBER.fullmatch(text):
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        return float(text)

    with path.open() as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key[1:]] = fields[1].replace("\\", "")
                continue
            if key in header:
                section = None
                continue
            if key in ("*C_UNIT", "*R_UNIT") and len(fields) == 3 and fields[2].upper() in scale:
                units[key[1]] = number_of(fields[1]) * scale[fields[2].upper()]
                continue
            if key == "*NAME_MAP" and len(fields) == 1:
                section = "map"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if section == "ports" and net is None and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue
            if key == "*D_NET" and len(fields) == 3:
                net = Net(node_name(fields[1]))
                net.total = number_of(fields[2]) * units["C"]
                nets[net.name] = net
                section = "net"
                continue
            if net is None:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
            if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                section = key
                continue
            if key == "*END" and len(fields) == 1:
                net = None
                section = None
                continue
            if section == "*CONN" and key in ("*I", "*P") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
                node = node_name(fields[1])
                master = fields[fields.index("*D") + 1] if "*D" in fields[3:] else "-"
                instance, _, pin = node.rpartition(":") if key == "*I" else ("PORT", None, node)
                net.pins.append((instance, pin, master, fields[2]))
                pin_net[node] = net.name
                if fields[2] == "O" and key == "*I" or fields[2] == "I" and key == "*P":
                    net.driver = (instance, pin, master)
                continue
            if section == "*CAP" and len(fields) == 3 and fields[0].isdigit():
                net.ground += number_of(fields[2]) * units["C"]
                continue
            if section == "*CAP" and len(fields) == 4 and fields[0].isdigit():
                raw_couplings.append((net, node_name(fields[1]), node_name(fields[2]),
                                      number_of(fields[3]) * units["C"], number))
                continue
            if section == "*RES" and len(fields) == 4 and fields[0].isdigit():
                net.resistors.append((node_name(fields[1]), node_name(fields[2]), number_of(fields[3]) * units["R"]))
                continue
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if net is not None:
        raise CheckError(f"{path}: net {net.name} has no *END")
    if units["C"] is None or units["R"] is None:
        raise CheckError(f"{path}: no *C_UNIT or *R_UNIT line")

    # name the other net of each coupling
    def owner(node):
        if node in pin_net:
            return pin_net[node]
        base = node.rpartition(":")[0]
        return base if base in nets else None

    for net, first, second, value, number in raw_couplings:
        mine, other = (first, second) if owner(first) == net.name else (second, first)
        if owner(mine) != net.name:
            raise CheckError(f"{path}:{number}: coupling on {net.name} names none of its nodes")
        aggressor = owner(other)
        if aggressor is None:
            raise CheckError(f"{path}:{number}: coupling node {other} belongs to no net")
        net.couplings[aggressor] = net.couplings.get(aggressor, 0.0) + value
    return nets


def read_net_list(path):
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or line.startswith("net\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        if not NUMBER.fullmatch(fields[3]):
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        listed[fields[0].replace("\\", "")] = {"type": fields[1], "rule": fields[2], "length": float(fields[3])}
    return listed


# victim nets

def pad_nets(pad, nets, loads, driven_by, cells):
    found = [net.name for net in nets.values() if net.driver and net.driver[0] == pad]
    if not found:
        raise CheckError(f"pad {pad}: no net driven by it")
    queue = list(found)
    while queue:
        name = queue.pop(0)
        for instance, pin, master in loads[name]:
            cell = cells.get(master)
            if cell is None or not cell.is_buffer():
                continue
            for net in driven_by.get(instance, []):
                if net not in found:
                    found.append(net)
                    queue.append(net)
    return found


def select_victims(nets, cells, pads, named):
    loads = {}
    for net in nets.values():
        loads[net.name] = [(instance, pin, master) for instance, pin, master, direction in net.pins
                           if direction == "I" and instance != "PORT"]
    driven_by = {}
    for net in nets.values():
        if net.driver:
            driven_by.setdefault(net.driver[0], []).append(net.name)
    victims = {}
    for pad in pads:
        for name in pad_nets(pad, nets, loads, driven_by, cells):
            victims.setdefault(name, []).append(pad.removeprefix("u_pad_"))
    resets = 0
    for net in nets.values():
        for instance, pin, master in loads[net.name]:
            cell = cells.get(master)
            if cell is not None and pin in cell.asynchronous:
                victims.setdefault(net.name, []).append("set/reset")
                resets += 1
                break
    for name in named:
        if name not in nets:
            raise CheckError(f"named net {name} not in the parasitics")
        victims.setdefault(name, []).append("named")
    if not victims:
        raise CheckError("no victim net found")
    from_pads = sum(1 for kinds in victims.values() if set(kinds) - {"set/reset", "named"})
    progress(f"{len(victims)} victim nets: {from_pads} from the pads, {resets} into set or reset pins, "
             f"{len(named)} named")
    return {name: sorted(set(kinds)) for name, kinds in victims.items()}


# estimates

def wire_resistance(net):
    """Largest resistance from the driver to a receiver, through the net's resistor tree."""
    if net.driver is None or not net.resistors:
        return 0.0
    start = f"{net.driver[0]}:{net.driver[1]}" if net.driver[0] != "PORT" else net.driver[1]
    links = {}
    for first, second, value in net.resistors:
        links.setdefault(first, []).append((second, value))
        links.setdefault(second, []).append((first, value))
    distance = {start: 0.0}
    heap = [(0.0, start)]
    while heap:
        reach, node = heapq.heappop(heap)
        if reach > distance.get(node, math.inf):
            continue
        for other, value in links.get(node, []):
            if reach + value < distance.get(other, math.inf):
                distance[other] = reach + value
                heapq.heappush(heap, (reach + value, other))
    receivers = [f"{instance}:{pin}" if instance != "PORT" else pin
                 for instance, pin, master, direction in net.pins if direction == "I"]
    return max((distance.get(node, 0.0) for node in receivers), default=0.0)


def holding_resistance(net, cells, load):
    """Driver's output resistance in kohm from its Liberty delay against load, at the weaker side."""
    instance, pin, master = net.driver
    cell = cells.get(master)
    if cell is None:
        raise CheckError(f"net {net.name}: driver {master} not in the Liberty files")
    if not cell.outputs.get(pin, {}).get("delay") and not cell.inputs:
        return None
    slopes = [table.slope(load) for table in cell.output_tables(pin)["delay"]]
    return max(slopes) / math.log(2)


def weakest_resistance(cells):
    """Tie cells have no tables, so their nets take the weakest holding resistance of the library."""
    slopes = [table.slope(table.loads[0]) for cell in cells.values() for tables in cell.outputs.values()
              for table in tables["delay"]]
    return max(slopes) / math.log(2)


def aggressor_ramp(name, nets, cells, fastest):
    """Full-swing ramp time of an aggressor in ns, from its driver's transition at its wire load."""
    net = nets[name]
    if net.driver is None or net.driver[0] == "PORT" or net.driver[2] not in cells:
        return fastest
    cell = cells[net.driver[2]]
    if not cell.inputs:
        return None
    tables = cell.output_tables(net.driver[1])["transition"]
    transition = min(table.value(net.total) for table in tables)
    return max(transition / 0.6, fastest)


def estimate(name, kinds, nets, listed, cells, args):
    net = nets[name]
    if net.driver is None:
        raise CheckError(f"victim {name}: no driver in the parasitics")
    pins = sum(cells[master].input_cap(pin) for instance, pin, master, direction in net.pins
               if direction == "I" and master in cells)
    ground = net.ground + pins
    coupled = sum(net.couplings.values())
    total = ground + coupled
    sharing = coupled / total if total > 0 else 0.0
    holding = holding_resistance(net, cells, total)
    if holding is None:
        holding = args.weakest
        kinds = kinds + ["tie"]
    resistance = holding + wire_resistance(net)
    driven = 0.0
    for aggressor, value in net.couplings.items():
        ramp = aggressor_ramp(aggressor, nets, cells, args.fastest_ramp)
        if ramp is None:
            continue
        tau = resistance * total
        driven += resistance * value / ramp * (1 - math.exp(-ramp / tau)) if tau > 0 else 0.0
    driven = min(driven, sharing)
    largest = sorted(net.couplings.items(), key=lambda item: -item[1])[:args.aggressors]
    info = listed.get(name, {})
    return {
        "name": name, "kinds": kinds, "ground": ground, "coupled": coupled, "sharing": sharing,
        "driven": driven, "resistance": resistance, "driver": net.driver[2],
        "rule": info.get("rule", "-"), "length": info.get("length", 0.0),
        "largest": [(other, value, listed.get(other, {}).get("type") == "CLOCK") for other, value in largest],
    }


def print_table(rows, margin, title):
    print(f"\n{title}")
    print(f"{'net':<34} {'kind':<16} {'rule':<14} {'um':>7} {'Cg fF':>7} {'Cc fF':>7} {'Rh kohm':>7} "
          f"{'share':>6} {'driven':>6} {'margin':>6}  largest aggressor (Cc fF, clock)")
    for row in rows:
        if row["largest"]:
            other, value, clock = row["largest"][0]
            aggressor = f"{other} ({value * 1e3:.3f}{', clock' if clock else ''})"
        else:
            aggressor = "none"
        print(f"{row['name']:<34} {','.join(row['kinds']):<16} {row['rule']:<14} {row['length']:7.0f} "
              f"{row['ground'] * 1e3:7.2f} {row['coupled'] * 1e3:7.3f} {row['resistance']:7.2f} "
              f"{row['sharing']:6.3f} {row['driven']:6.3f} {margin:6.2f}  {aggressor}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="net list of scripts/crosstalk.tcl")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--pad", action="append", default=[], help="pad whose control nets are victims")
    parser.add_argument("--named", action="append", default=[], help="further victim net")
    parser.add_argument("--margin", type=float, default=0.3, help="noise margin as a share of the supply")
    parser.add_argument("--vdd", type=float, default=1.08)
    parser.add_argument("--fastest-ramp", type=float, default=0.02, help="ns, for aggressors without a driver")
    parser.add_argument("--aggressors", type=int, default=3)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--show", action="append", default=[], help="net to list in its own table")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        progress(f"reading {args.spef}")
        nets = parse_spef(args.spef)
        progress(f"{len(nets)} nets, {sum(len(net.couplings) for net in nets.values())} couplings by net pair, "
                 f"{sum(1 for net in nets.values() if net.couplings)} nets with coupling")
        listed = read_net_list(args.nets)
        missing = sorted(set(nets) - set(listed))
        if missing:
            raise CheckError(f"{len(missing)} nets of the parasitics not in {args.nets}, first {missing[0]}")
        if not any(net.couplings for net in nets.values()):
            raise CheckError(f"{args.spef} holds no coupling capacitance")
        victims = select_victims(nets, cells, args.pad, args.named)
        for name in args.show:
            if name not in victims:
                raise CheckError(f"net {name} to be listed is not a victim net")
        args.weakest = weakest_resistance(cells)
        progress(f"tie cells hold at the weakest resistance of the libraries, {args.weakest:.2f} kohm")
        rows = [estimate(name, kinds, nets, listed, cells, args) for name, kinds in victims.items()]
    except CheckError as error:
        print(f"FAIL crosstalk: {error}")
        return 1

    rows.sort(key=lambda row: -row["driven"])
    if args.show:
        print_table([row for row in rows if row["name"] in args.show], args.margin, "Listed nets")
    print_table(rows[:args.worst], args.margin, f"Worst {min(args.worst, len(rows))} of {len(rows)} victim nets")
    print("\nshare: charge sharing, every aggressor at once; driven: with the holding resistance Rh against "
          "each aggressor's ramp; both in shares of the supply")
    for row in rows[:args.worst]:
        for other, value, clock in row["largest"]:
            print(f"  {row['name']} <- {other} {value * 1e3:.3f} fF{' (clock)' if clock else ''}")

    print("\ncoupling per um of nets 150 to 1500 um long, by routing rule (median and 90th percentile, fF/um)")
    by_rule = {}
    for name, info in listed.items():
        if 150 <= info["length"] <= 1500 and name in nets and info["type"] != "CLOCK":
            by_rule.setdefault(info["rule"], []).append(sum(nets[name].couplings.values()) * 1e3 / info["length"])
    for rule, values in sorted(by_rule.items()):
        values.sort()
        print(f"  {rule:<16} {len(values):6} nets  {values[len(values) // 2]:.4f}  {values[len(values) * 9 // 10]:.4f}")

    shared = sum(1 for row in rows if row["sharing"] > args.margin)
    print(f"\n{shared} of {len(rows)} victim nets over the margin by charge sharing alone")
    over = [row for row in rows if row["driven"] > args.margin]
    limit = f"the noise margin of {args.margin:.2f} of the supply ({args.margin * args.vdd:.3f} V at {args.vdd} V)"
    if over:
        print(f"FAIL crosstalk: {len(over)} of {len(rows)} victim nets over {limit} with their drivers holding, "
              f"worst {over[0]['name']} at {over[0]['driven']:.3f}")
        return 1
    print(f"PASS crosstalk: {len(rows)} victim nets under {limit} with their drivers holding, "
          f"worst {rows[0]['name']} at {rows[0]['driven']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
