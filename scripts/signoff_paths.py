#!/usr/bin/env python3
"""Worst paths of a sign-off run"""
import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from paths_by_unit import top_unit  # noqa: E402

SIDES = {"max": "setup", "min": "hold"}
LIMITS = {"max": 0.2, "min": 0.05}
HEADER_KEYS = ("Startpoint", "Endpoint", "Path Group", "Path Type")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
LAST_GROUPS = ("asynchronous", "path delay")


class RunError(Exception):
    pass


def progress(text):
    print(f"signoff_paths: {text}", file=sys.stderr, flush=True)


def read_config(path):
    """Mode names and (corner, role) pairs of a sign-off configuration and the files it includes."""
    modes, corners = [], []
    pending = [path]
    while pending:
        name = pending.pop(0)
        if not os.path.isfile(name):
            raise RunError(f"{name}: sign-off configuration not found")
        with open(name, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise RunError(f"{name}: {error}")
        included = config.get("include", [])
        pending += [included] if isinstance(included, str) else included
        modes += [mode["name"] for mode in config.get("mode", [])]
        corners += [(corner["name"], corner.get("role", corner["name"])) for corner in config.get("corner", [])]
    if not modes or not corners:
        raise RunError(f"{path}: no [[mode]] or no [[corner]] entry")
    return modes, corners


def split_row(text):
    words = text.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(words.pop(0))
    return numbers, " ".join(words)


def read_path(path, lines, start, end, path_type):
    where = f"{path}:{start + 1}"

    # header, with the (...) continuation lines of start and end points
    header = {}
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
    for key in HEADER_KEYS:
        if not header.get(key):
            raise RunError(f"{where}: no '{key}:' line in the path's header")
    if header["Path Type"] != path_type:
        raise RunError(f"{where}: path type {header['Path Type']}, expected {path_type}")
    startpoint = header["Startpoint"].split()[0]
    endpoint = header["Endpoint"].split()[0]

    rows = []
    for number in range(index, end):
        line = lines[number]
        if line.strip() and not line.startswith(("Fanout", "---")):
            rows.append((number, *split_row(line)))

    def find(label, test, first=0, last=None):
        for position in range(first, len(rows) if last is None else last):
            if test(rows[position][2]):
                return position
        raise RunError(f"{where}: no {label} line in the path to {endpoint} (truncated report?)")

    def time_of(position):
        number, numbers, description = rows[position]
        if not numbers:
            raise RunError(f"{path}:{number + 1}: no time on the '{description}' line")
        return numbers[-1]

    # launch, arrival, capture, required time and slack lines
    arrival = find("'data arrival time'", lambda text: text == "data arrival time")
    launch = next((position for position in range(arrival) if EDGE.match(rows[position][2])), None)

    def at_startpoint(text):
        words = text.split()
        return len(words) > 1 and words[0] in "^v" and (words[1] == startpoint or words[1].startswith(f"{startpoint}/"))

    origin = find(f"startpoint ({startpoint})", at_startpoint, 0, arrival)
    capture = find("capture clock or path delay", lambda text: EDGE.match(text) or text in ("max_delay", "min_delay"),
                   arrival + 1)
    if launch is None and rows[capture][2] not in ("max_delay", "min_delay"):
        raise RunError(f"{where}: no launch clock line in the path to {endpoint}")
    required = find("'data required time'", lambda text: text == "data required time", capture + 1)
    slack = find("slack", lambda text: SLACK.match(text), required + 1)
    picked = [position for position in (launch, origin, arrival, capture, required, slack) if position is not None]
    lines_out = [(time_of(position), rows[position][2]) for position in picked]

    # the slack must follow from the two times, so a garbled number shows
    values = {position: float(time_of(position)) for position in (arrival, required, slack)}
    margin = values[required] - values[arrival] if path_type == "max" else values[arrival] - values[required]
    if abs(margin - values[slack]) > 2e-4:
        raise RunError(f"{path}:{rows[slack][0] + 1}: slack {values[slack]} does not match the required "
                       f"and arrival times ({margin:.4f})")

    return {"group": header["Path Group"], "line": start + 1, "startpoint": header["Startpoint"],
            "endpoint": header["Endpoint"], "slack": values[slack], "lines": lines_out}


def read_report(path, side):
    if not os.path.isfile(path):
        raise RunError(f"{path}: report missing")
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise RunError(f"{path}: no path in the report")
    paths = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(read_path(path, lines, start, end, side))
    return paths


def read_endpoints(path):
    """Worst slack of each endpoint pin by side, and the check roles seen, from the endpoint list."""
    if not os.path.isfile(path):
        raise RunError(f"{path}: endpoint list missing")
    slacks = {side: {} for side in SIDES}
    roles = {side: [] for side in SIDES}
    closed = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("worst\t"):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in slacks or not NUMBER.match(fields[2]):
                raise RunError(f"{path}:{number}: cannot read the worst slack line")
            closed[fields[1]] = float(fields[2])
            continue
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[1] not in slacks:
            raise RunError(f"{path}:{number}: cannot read the slack line")
        try:
            value = float(fields[4])
        except ValueError:
            raise RunError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        side, role, pin = fields[1], fields[2], fields[5]
        if role not in roles[side]:
            roles[side].append(role)
        if pin not in slacks[side] or value < slacks[side][pin]:
            slacks[side][pin] = value
    # each side's list ends in its worst slack, so a cut list shows
    for side, found in slacks.items():
        if not found:
            raise RunError(f"{path}: no {SIDES[side]} endpoint in the list")
        if side not in closed:
            raise RunError(f"{path}: no worst {SIDES[side]} slack after the endpoints (truncated list?)")
        if abs(closed[side] - min(found.values())) > 1e-6:
            raise RunError(f"{path}: worst {SIDES[side]} slack is {closed[side]}, but the endpoints give "
                           f"{min(found.values())}")
    return slacks, roles


def worst_by_group(paths):
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    return worst


def ordered(groups):
    return [group for group in groups if group not in LAST_GROUPS] + [group for group in LAST_GROUPS if group in groups]


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:{width}s}" for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(text):{width}s}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def series(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--config", default="signoff/srx_chip.toml")
    parser.add_argument("--out", help="reStructuredText excerpt (default: standard output)")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.run):
            raise RunError(f"{args.run}: run folder not found")
        modes, corners = read_config(args.config)
        role_of = dict(corners)

        # read every report before writing anything
        worst = {}
        endpoints = {}
        roles = {side: [] for side in SIDES}
        for mode in modes:
            for corner, _ in corners:
                folder = os.path.join(args.run, "timing", mode, corner)
                for side, word in SIDES.items():
                    report = os.path.join(folder, f"{word}.rpt")
                    progress(f"reading {report}")
                    worst[mode, corner, side] = worst_by_group(read_report(report, side))
                listing = os.path.join(folder, "sta.tsv")
                progress(f"reading {listing}")
                endpoints[mode, corner], seen = read_endpoints(listing)
                for side in SIDES:
                    roles[side] += [role for role in seen[side] if role not in roles[side]]

                # the report and the endpoint list must come from one session
                for side in SIDES:
                    in_report = min(path["slack"] for path in worst[mode, corner, side].values())
                    in_list = min(endpoints[mode, corner][side].values())
                    if abs(in_report - in_list) > 1e-4:
                        raise RunError(f"{folder}: worst {SIDES[side]} slack is {in_report} in the report but "
                                       f"{in_list:.6f} in sta.tsv")
    except RunError as error:
        progress(f"error: {error}")
        return 1

    out = [f".. Generated by scripts/signoff_paths.py from {args.run}.",
           "   Run the script again instead of editing this page.", ""]
    out += heading("Worst paths and near-failing endpoints of a sign-off run", "=")
    corner_names = ", ".join(corner for corner, _ in corners)
    out += [f"The sign-off run in ``{args.run}`` timed srx_chip in {len(modes)} modes ({', '.join(modes)}) at "
            f"{len(corners)} corners ({corner_names}). The paths below are copied from its setup and hold reports, "
            "and the endpoint counts come from the endpoint slacks that it lists for every mode and corner.", ""]
    out += ["A path group carries the name of its capture clock, apart from ``asynchronous`` (recovery and removal "
            "checks) and ``path delay`` (paths bounded by set_max_delay). Every slack is in ns.", ""]

    # worst slack by path group
    out += heading("Worst slack by path group", "-")
    for mode in modes:
        groups = []
        for corner, _ in corners:
            for side in SIDES:
                groups += [group for group in worst[mode, corner, side] if group not in groups]
        groups = ordered(groups)
        headers = [f"Mode {mode}"] + [f"{word.capitalize()}, {role}" for word in SIDES.values() for _, role in corners]
        rows = []
        for group in groups:
            row = [group]
            for side in SIDES:
                for corner, _ in corners:
                    path = worst[mode, corner, side].get(group)
                    row.append(path["lines"][-1][0] if path else "no path")
            rows.append(row)
        out += table(headers, rows)

    # the worst path of each group, by mode and corner
    out += heading("Worst path of each group", "-")
    out += ["Each path shows the launch clock edge, the arrival at the startpoint, the data arrival time, the "
            "capture clock edge or the path delay bound, the data required time and the slack, with the line of "
            "the report where the path starts.", ""]
    for mode in modes:
        for corner, role in corners:
            out += heading(f"Mode {mode}, {role} corner ({corner})", "~")
            out += ["::", ""]
            for side, word in SIDES.items():
                for group in ordered(list(worst[mode, corner, side])):
                    path = worst[mode, corner, side][group]
                    out += [f"   {word}, {group} ({word}.rpt line {path['line']})",
                            f"     Startpoint: {path['startpoint']}",
                            f"     Endpoint:   {path['endpoint']}"]
                    out += [f"     {time:>10s}  {text}" for time, text in path["lines"]]
                    out += [""]

    # endpoints under the limits, by unit
    count = collections.Counter()
    pins = collections.defaultdict(set)
    low = collections.defaultdict(set)
    unit_worst = {}
    for (mode, corner), slacks in endpoints.items():
        for side, found in slacks.items():
            for pin, value in found.items():
                unit = top_unit(pin)
                count[side] += 1
                pins[unit].add(pin)
                if value < LIMITS[side]:
                    low[unit, side].add(pin)
                if (unit, side) not in unit_worst or value < unit_worst[unit, side][0]:
                    unit_worst[unit, side] = (value, f"{mode} {role_of[corner]}")

    out += heading("Endpoints near failing, by unit", "-")
    out += [f"An endpoint is counted when its slack is under {LIMITS['max']} ns for setup or under "
            f"{LIMITS['min']} ns for hold in at least one mode and corner. Setup covers the "
            f"{series(roles['max'])} checks, and hold the {series(roles['min'])} checks. The run lists "
            f"{count['max']:,} setup and {count['min']:,} hold endpoint slacks over all modes and corners.", ""]
    if not any(low.values()):
        out += ["No endpoint is under either limit in this run, so the table gives the worst slack of each unit.", ""]

    def order(unit):
        return (-len(low[unit, "max"]) - len(low[unit, "min"]), unit_worst.get((unit, "max"), (1e9,))[0])

    headers = ["Unit", "Endpoints", f"Setup < {LIMITS['max']}", "Worst setup", "At", f"Hold < {LIMITS['min']}",
               "Worst hold", "At"]
    rows = []
    for unit in sorted(pins, key=order):
        row = [unit, f"{len(pins[unit]):,}"]
        for side in SIDES:
            value, where = unit_worst.get((unit, side), (None, "no endpoint"))
            row += [len(low[unit, side]) if value is not None else "none",
                    f"{value:.4f}" if value is not None else "none", where]
        rows.append(row)
    out += table(headers, rows)

    text = "\n".join(out).rstrip("\n") + "\n"
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".tmp", args.out)
        progress(f"wrote {args.out}: {sum(len(found) for found in worst.values())} worst paths, "
                 f"{len(pins)} units")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
