#!/usr/bin/env python3
"""Timing models against the signed-off port paths"""
import argparse
import bisect
import os
import re
import sys

SIDES = {"setup.rpt": "max", "hold.rpt": "min"}
INTERFACES = {
    "ADC bus": r"adc_[ab]\[\d+\]",
    "output port": r"out_data\[\d+\]|out_valid|out_sof|out_lock",
    "ring": r"ring_cs|ring_di|ring_do|ring_irq",
}
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")


class RunError(Exception):
    pass


def progress(text):
    print(f"check_handoff_liberty: {text}", flush=True)


# Liberty reading

def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = ("library_file", "", {}, [])
    stack = [root]
    for match in re.finditer(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*(\{|;?)|([A-Za-z_][\w]*)\s*:\s*([^;]*);|(\})", text):
        group, arguments, opening, key, value, closing = match.groups()
        if closing:
            if len(stack) == 1:
                raise RunError(f"{path}: unbalanced braces")
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
        elif opening == "{":
            child = (group, arguments.strip().strip('"'), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        else:
            stack[-1][2].setdefault(group, []).append(arguments)
    if len(stack) != 1:
        raise RunError(f"{path}: the file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, group, templates, where):
        kind, template, attributes, _ = group
        variables, indexes = templates.get(template, ({}, {}))
        self.where = where
        self.variables = [variables.get(f"variable_{axis}") for axis in (1, 2)]
        self.indexes = []
        for axis in (1, 2):
            own = attributes.get(f"index_{axis}")
            values = numbers(own[0]) if own else indexes.get(axis)
            if values:
                self.indexes.append(values)
        self.values = [numbers(row) for row in re.findall(r'"([^"]*)"', ",".join(attributes.get("values", [])))]
        if template == "scalar":
            self.indexes = []
        shape = [len(index) for index in self.indexes]
        found = [len(self.values), len(self.values[0]) if self.values else 0]
        if (shape == [] and found != [1, 1]) or (len(shape) == 1 and found != [1, shape[0]]) \
                or (len(shape) == 2 and found != shape):
            raise RunError(f"{where}: table {kind} holds {found[0]} by {found[1]} values for indexes of {shape}")

    def at(self, **axes):
        """Value at the given axes, interpolated and extrapolated linearly as a timer does."""
        points = []
        for variable in self.variables[:len(self.indexes)]:
            if variable not in axes:
                raise RunError(f"{self.where}: no value given for {variable}")
            points.append(axes[variable])
        if not self.indexes:
            return self.values[0][0]
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], self.values[0], points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.values]
        return interpolate(self.indexes[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (point - low) / (high - low)


def read_model(path):
    """{(pin, related pin, timing type, early): {table kind: Table}} of the one cell in a Liberty file."""
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise RunError(f"{path}: {len(libraries)} library groups, expected one")
    templates = {}
    for group in libraries[0][3]:
        if group[0] == "lu_table_template":
            variables = {key: value for key, value in group[2].items() if key.startswith("variable_")}
            indexes = {axis: numbers(group[2][f"index_{axis}"][0]) for axis in (1, 2) if f"index_{axis}" in group[2]}
            templates[group[1]] = (variables, indexes)
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise RunError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    pending = list(cells[0][3])
    while pending:
        group = pending.pop()
        if group[0] == "bus":
            pending += group[3]
            continue
        if group[0] != "pin":
            continue
        for timing in (child for child in group[3] if child[0] == "timing"):
            key = (group[1], timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), "sdf_cond" in timing[2])
            where = f"{path}: pin {group[1]} {key[2]} from {key[1] or '-'}"
            if key in arcs:
                raise RunError(f"{where}: two timing groups alike")
            arcs[key] = {table[0]: Table(table, templates, where) for table in timing[3]}
    if not arcs:
        raise RunError(f"{path}: no timing arc")
    return arcs


# report reading

def read_paths(path):
    """Every path of a report_checks report, with its header and rows."""
    if not os.path.isfile(path):
        raise RunError(f"{path} not found")
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise RunError(f"{path}: no path")
    paths = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(read_path(path, lines, start, end))
    return paths


def read_path(path, lines, start, end):
    where = f"{path}:{start + 1}"
    header, rows = {}, []
    key = None
    index = start
    while index < end and not lines[index].startswith("Fanout"):
        line = lines[index]
        if line[:1].isalpha():
            key, _, value = line.partition(":")
            header[key] = value.strip()
        elif line.strip() and key:
            header[key] += " " + line.strip()
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not header.get(key):
            raise RunError(f"{where}: no '{key}:' line")
    if index == end:
        raise RunError(f"{where}: no table of the path")
    # the numbers of a row fill the last columns, since a wide figure can push a row out of line
    title = lines[index].split()
    if title[:len(COLUMNS)] != list(COLUMNS):
        raise RunError(f"{where}: columns {' '.join(title)}, expected {' '.join(COLUMNS)} Description")
    for line in lines[index + 1:end]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        words = line.split()
        values = []
        while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
            values.append(float(words.pop(0)))
        if not values:
            raise RunError(f"{where}: cannot read '{line.strip()}'")
        values = [None] * (len(COLUMNS) - len(values)) + values
        edge = words.pop(0) if words[:1] in (["^"], ["v"]) else None
        rows.append({"cap": values[1], "slew": values[2], "delay": values[3] or 0.0, "time": values[4],
                     "edge": edge, "text": " ".join(words)})
        if rows[-1]["text"].startswith("slack"):
            break
    if not any(row["text"] == "data arrival time" for row in rows):
        raise RunError(f"{where}: no 'data arrival time' line")
    return {"where": where, "start": header["Startpoint"].split()[0], "end": header["Endpoint"].split()[0],
            "start_kind": header["Startpoint"], "end_kind": header["Endpoint"], "type": header["Path Type"], "rows": rows}


def row_index(path, pattern, start=0):
    for index in range(start, len(path["rows"])):
        if re.fullmatch(pattern, path["rows"][index]["text"]):
            return index
    raise RunError(f"{path['where']}: no line '{pattern}'")


def port_of(text):
    match = re.fullmatch(r"(\S+) \((in|out)\)", text)
    return match.group(1) if match else None


def input_figure(path, derates):
    """Setup or hold requirement at the port, without the board driver and the derates, as the model gives it."""
    rows = path["rows"]
    side = path["type"]
    data_derate, clock_derate = (derates["late"], derates["early"]) if side == "max" else (derates["early"], derates["late"])
    external = row_index(path, r"input external delay")
    port = external + 1
    arrival = row_index(path, r"data arrival time")
    if port_of(rows[port]["text"]) != path["start"]:
        raise RunError(f"{path['where']}: no row of the input port after the external delay")
    data = sum(row["delay"] for row in rows[port + 1:arrival]) / data_derate

    # capture clock from its port to the register, after the port's driver
    edge = row_index(path, r"clock \S+ \((rise|fall) edge\)", arrival)
    clock_port = next((index for index in range(edge, len(rows)) if port_of(rows[index]["text"])), None)
    check_kind = "library setup time" if side == "max" else "library hold time"
    library = row_index(path, check_kind, edge)
    uncertainty = row_index(path, r"clock uncertainty", edge)
    if clock_port is None or clock_port > uncertainty:
        raise RunError(f"{path['where']}: the capture clock does not start at a port")
    latency = sum(row["delay"] for row in rows[clock_port + 1:uncertainty]) / clock_derate
    check = rows[library]["delay"]
    figure = data - latency - check if side == "max" else latency + check - data
    clock_edge = re.match(r"clock \S+ \((rise|fall) edge\)", rows[edge]["text"]).group(1)
    return {"port": path["start"], "clock": port_of(rows[clock_port]["text"]), "figure": figure,
            "type": ("setup_" if side == "max" else "hold_") + ("rising" if clock_edge == "rise" else "falling"),
            "table": "rise_constraint" if rows[port]["edge"] == "^" else "fall_constraint",
            "axes": {"related_pin_transition": rows[clock_port]["slew"], "constrained_pin_transition": rows[port]["slew"]}}


def output_figure(path, derates):
    """Delay from the clock port to the output port, without the board driver and the derates."""
    rows = path["rows"]
    derate = derates["late"] if path["type"] == "max" else derates["early"]
    arrival = row_index(path, r"data arrival time")
    clock_port = next((index for index in range(arrival) if port_of(rows[index]["text"])), None)
    out = arrival - 1
    if clock_port is None or port_of(rows[out]["text"]) != path["end"]:
        raise RunError(f"{path['where']}: the path does not run from a clock port to the output port")
    delay = sum(row["delay"] for row in rows[clock_port + 1:out + 1]) / derate
    load = rows[out - 1]["cap"]
    if load is None:
        raise RunError(f"{path['where']}: no load on the output pad")
    return {"port": path["end"], "clock": port_of(rows[clock_port]["text"]), "figure": delay,
            "type": "rising_edge" if rows[clock_port]["edge"] == "^" else "falling_edge",
            "table": "cell_rise" if rows[out]["edge"] == "^" else "cell_fall",
            "axes": {"input_net_transition": rows[clock_port]["slew"], "total_output_net_capacitance": load / 1000.0}}


def read_derates(path):
    """Late and early derates of cells and nets, which must agree for the rows to be taken apart."""
    found = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"]:
            continue
        side = "late" if "-late" in words else "early" if "-early" in words else None
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words if re.fullmatch(r"[\d.]+", word)]
        if not side or len(kinds) != 1 or len(values) != 1 or len(words) != 4:
            raise RunError(f"{path}: cannot read '{line.strip()}'")
        found[(side, kinds[0])] = float(values[0])
    for side in ("late", "early"):
        if found.get((side, "-cell_delay"), 1.0) != found.get((side, "-net_delay"), 1.0):
            raise RunError(f"{path}: {side} derates of cells and nets differ")
    return {side: found.get((side, "-cell_delay"), 1.0) for side in ("late", "early")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="a sign-off run's folder")
    parser.add_argument("--reports", help="a folder of CORNER/setup.rpt and CORNER/hold.rpt of every port")
    parser.add_argument("--every-arc", action="store_true", help="fail on an arc of the interfaces with no path")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--board", required=True, help="the SDC with the derates that the models leave out")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--relative", type=float, default=0.0,
                        help="share of the path's figure by which the model may also be more demanding")
    parser.add_argument("models", nargs="+", help="srx_chip_CORNER.lib")
    args = parser.parse_args()
    if (args.signoff is None) == (args.reports is None):
        parser.error("give one of --signoff and --reports")
    source = "signed off" if args.signoff else "timed"

    failures = 0
    try:
        derates = read_derates(args.board)
        progress(f"derates taken out of the signed-off paths: late {derates['late']}, early {derates['early']}; "
                 f"tolerance {args.tolerance} ns, and {args.relative:.1%} of the figure where the model is more demanding")
        for model in args.models:
            corner = re.fullmatch(r"srx_chip_(\S+)\.lib", os.path.basename(model))
            if not corner:
                raise RunError(f"{model}: no corner in the name")
            corner = corner.group(1)
            progress(f"reading {model}")
            arcs = read_model(model)
            if args.signoff:
                folder = os.path.join(args.signoff, "timing", args.mode, corner)
            else:
                folder = os.path.join(args.reports, corner)
            compared = {name: 0 for name in INTERFACES}
            used = set()
            found_paths = {}
            for report, side in SIDES.items():
                for path in read_paths(os.path.join(folder, report)):
                    if path["type"] != side:
                        raise RunError(f"{path['where']}: path type {path['type']}, expected {side}")

                    # take the port paths of the interfaces that the models serve
                    if "input port" in path["start_kind"]:
                        port = path["start"]
                    elif "output port" in path["end_kind"]:
                        port = path["end"]
                    else:
                        continue
                    interface = next((name for name, pattern in INTERFACES.items() if re.fullmatch(pattern, port)), None)
                    if not interface:
                        continue
                    found = input_figure(path, derates) if port == path["start"] else output_figure(path, derates)

                    # look the arc up at the signed-off slews and load
                    early = found["type"].endswith("_edge") and side == "min"
                    key = (found["port"], found["clock"], found["type"], early)
                    label = f"{corner} {report} {found['port']} {found['table']} {found['type']} from {found['clock']}"
                    if key not in arcs or found["table"] not in arcs[key]:
                        print(f"FAIL {label}: no such arc in the model")
                        failures += 1
                        continue
                    value = arcs[key][found["table"]].at(**found["axes"])
                    # positive margin: the model asks more of the integrator than the path does
                    margin = found["figure"] - value if early else value - found["figure"]
                    found_paths.setdefault((key, found["table"]), []).append((margin, value, found, label, interface))

            # The model is the envelope of every path through its arc, so each path must lie within it, and
            # the most demanding one must meet it within the tolerance and the extraction's share.
            for (key, table), entries in found_paths.items():
                entries.sort(key=lambda entry: entry[0])
                for rank, (margin, value, found, label, interface) in enumerate(entries):
                    difference = value - found["figure"]
                    if margin < -args.tolerance:
                        verdict, note = "FAIL", "model optimistic"
                    elif rank == 0 and margin > args.tolerance + args.relative * abs(found["figure"]):
                        verdict, note = "FAIL", "model pessimistic"
                    elif rank == 0:
                        verdict, note = "PASS", "most demanding path"
                    else:
                        verdict, note = "PASS", "within the model"
                    failures += verdict == "FAIL"
                    compared[interface] += 1
                    used.add(key)
                    print(f"{verdict} {label}: model {value:.4f} ns, {source} {found['figure']:.4f} ns, "
                          f"{difference:+.4f} ns ({note})")

            # every interface must have a signed-off path to compare with
            for name, count in compared.items():
                if not count:
                    print(f"FAIL {corner}: no path of the {name} in the reports")
                    failures += 1
            missing = {}
            for port, _, kind, early in sorted(set(arcs) - used):
                if any(re.fullmatch(pattern, port) for pattern in INTERFACES.values()):
                    word = kind.split("_")[0] if not kind.endswith("_edge") else "early delay" if early else "late delay"
                    missing.setdefault(port, []).append(word)
            progress(f"{corner}: {sum(compared.values())} paths compared, {len(used)} arcs; no {source} path for "
                     + ("; ".join(f"{port} {' '.join(words)}" for port, words in missing.items()) or "no arc"))
            if args.every_arc and missing:
                print(f"FAIL {corner}: {sum(len(words) for words in missing.values())} arcs of the interfaces have no path")
                failures += 1
    except RunError as error:
        progress(f"FAIL {error}")
        return 1
    progress("PASS" if not failures else f"FAIL ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
