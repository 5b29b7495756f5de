#!/usr/bin/env python3
"""Capture-cycle test model of the layout netlist"""
import argparse
import collections
import csv
import pickle
import re
from pathlib import Path

from liberty import parse_function, read_library
from netlist import read_netlist

PHYSICAL = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp|bondpad_\w+|sg13g2_Filler\d+|sg13g2_Corner)$")
SPARE = re.compile(r"^spare_\d+_\d+(_tie)?$")
SRAM_CELLS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
CLOCK_PORTS = {"core_clk": 1, "adc_clk": 0, "ring_clk": 0}
SCAN_INPUTS = ["adc_a[0]", "adc_a[1]", "adc_a[2]", "adc_a[3]"]
UNOBSERVED_OUTPUTS = ["out_clk"]
GATE_TABLE = "L L L : - : L, L L H : - : H, L H L : - : H, L H H : - : H, H - - : - : N"

# input kinds, shared with the fault simulator
FREE, ZERO, ONE, MODE, UNKNOWN, STATE = range(6)
KIND_NAMES = ["free", "zero", "one", "scan_en", "sram", "state"]

# single-input programs that a clock passes
BUFFER_PROGRAM = (("in", 0),)
INVERTER_PROGRAM = (("in", 0), ("not",))

# operation codes of the simulator's programs
OP_CODES = {"const0": 100, "const1": 101, "not": 102, "and": 103, "or": 104, "xor": 105}


def fail(message):
    raise SystemExit(f"atpg_model: {message}")


def library_cells(paths):
    cells = {}
    for path in paths:
        cells.update(read_library(path))
    return cells


class Model:
    """Flattened netlist: signals, nodes in evaluation order, inputs, observed points and faults."""

    def __init__(self):
        self.signals = []
        self.index = {}
        self.nodes = []          # (instance, cell, kind, output, inputs, pins, program)
        self.programs = []
        self.program_index = {}
        self.inputs = []         # (signal, kind, label)
        self.observed = []       # (signal, kind, label)
        self.sram_inputs = []
        self.edge = set()
        self.chains = []
        self.flop_node = {}
        self.faults = []         # (instance, pin, value, signal, node, input position, flags)
        self.spare_faults = 0

    def signal(self, name):
        if name not in self.index:
            self.index[name] = len(self.signals)
            self.signals.append(name)
        return self.index[name]

    def program(self, operations):
        key = tuple(operations)
        if key not in self.program_index:
            self.program_index[key] = len(self.programs)
            self.programs.append(key)
        return self.program_index[key]


def compile_program(program, pins):
    operations = []
    for operation in program:
        if operation[0] == "in":
            if operation[1] not in pins:
                fail(f"function uses unknown pin {operation[1]}")
            operations.append(("in", pins.index(operation[1])))
        elif operation[0] == "const":
            operations.append((f"const{operation[1]}",))
        else:
            operations.append(operation)
    return operations


def cell_model(cell_name, cell):
    """Kind, input pins, output pin and program of a standard cell, from its Liberty groups."""
    pins = {pin.name(): pin for pin in cell.children("pin")}
    inputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.attributes.get("direction") == "output"]
    flops = cell.children("ff")
    latches = cell.children("latch")
    tables = cell.children("statetable")

    # scan flop: capture value from clear, clock and next state
    if flops:
        group = flops[0].attributes
        state = flops[0].arguments.split(",")[0].strip()
        if len(outputs) != 1 or pins[outputs[0]].attributes.get("function") != state:
            fail(f"{cell_name}: flop output is not its state")
        if "preset" in group or "clear_preset_var1" in group:
            fail(f"{cell_name}: preset is not modeled")
        clock = group.get("clocked_on", "")
        if clock not in inputs:
            fail(f"{cell_name}: clock {clock!r} is not one input pin")
        text = f"({group['next_state']})"
        capture = f"(({clock})*{text})+(!({clock})*{state})"
        if "clear" in group:
            capture = f"!({group['clear']})*({capture})"
        pin_list = inputs + [state]
        return "flop", inputs, outputs[0], compile_program(parse_function(capture), pin_list), clock

    # lockup latch: transparent, with its clear
    if latches:
        group = latches[0].attributes
        state = latches[0].arguments.split(",")[0].strip()
        if len(outputs) != 1 or pins[outputs[0]].attributes.get("function") != state:
            fail(f"{cell_name}: latch output is not its state")
        text = f"({group['data_in']})"
        if "clear" in group:
            text = f"!({group['clear']})*{text}"
        enable = re.sub(r"[!() ]", "", group.get("enable", ""))
        if enable not in inputs:
            fail(f"{cell_name}: latch enable {enable!r} is not one input pin")
        return "latch", inputs, outputs[0], compile_program(parse_function(text), [pin for pin in inputs if pin != enable]), enable

    # clock gate: the statetable must be the usual latch on the low clock phase
    if tables:
        table = re.sub(r"\s+", " ", tables[0].attributes.get("table", "")).strip()
        table = re.sub(r"\s*,\s*", ", ", table)
        if table != GATE_TABLE or len(outputs) != 1:
            fail(f"{cell_name}: clock gate table not understood: {table!r}")
        output_pin = pins[outputs[0]].attributes
        if output_pin.get("state_function", "").replace(" ", "") != "CLK*int_GATE":
            fail(f"{cell_name}: clock gate output not understood")
        return "gate", inputs, outputs[0], compile_program(parse_function("CLK*(GATE+SCE)"), inputs), "CLK"

    if len(outputs) != 1:
        fail(f"{cell_name}: {len(outputs)} outputs, one expected")
    function = pins[outputs[0]].attributes.get("function")
    if function is None:
        fail(f"{cell_name}: output {outputs[0]} has no function")
    program = compile_program(parse_function(function), inputs)
    kind = "tie" if not inputs else "comb"
    return kind, inputs, outputs[0], program, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="standard cell and pad libraries")
    parser.add_argument("--sram-liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # read the libraries and the netlist
    try:
        cells = library_cells(arguments.liberty)
        sram_cells = library_cells(arguments.sram_liberty)
        module, ports, instances = read_netlist(arguments.netlist)
    except ValueError as error:
        fail(str(error))
    print(f"atpg_model: {module}, {len(instances)} instances, {len(cells)} library cells", flush=True)

    model = Model()
    drivers = {}
    readers = collections.defaultdict(list)
    counts = collections.Counter()
    std_instances = []
    pad_in = {}
    pad_out = {}
    cell_cache = {}

    def drive(net, what):
        if net in drivers:
            fail(f"net {net} has two drivers: {drivers[net]} and {what}")
        drivers[net] = what

    # sort the instances: spares, physical, pads, SRAMs, standard cells
    # A spare cell has its inputs tied and its output open, so it stays out of the model, and both
    # stuck-at faults of each of its pins count as untestable.
    for instance in instances:
        if SPARE.match(instance.name):
            if instance.cell not in cells:
                fail(f"{instance.name}: cell {instance.cell} is in no library")
            pins = [pin.name() for pin in cells[instance.cell].children("pin")]
            model.spare_faults += 2 * len(pins)
            counts["spare"] += 1
            continue
        if PHYSICAL.match(instance.cell):
            library = cells.get(instance.cell)
            if library is not None and any(pin.attributes.get("function") for pin in library.children("pin")):
                fail(f"{instance.name}: physical cell {instance.cell} has a function")
            counts["physical"] += 1
            continue
        if instance.cell in SRAM_CELLS:
            library = sram_cells.get(instance.cell)
            if library is None:
                fail(f"no Liberty for {instance.cell}")
            directions = {group.name(): group.attributes.get("direction")
                          for group in library.groups if group.kind in ("pin", "bus")}
            for pin, nets in instance.pins.items():
                if pin not in directions:
                    fail(f"{instance.name}: SRAM pin {pin} not in the Liberty")
                for bit, net in enumerate(nets):
                    if directions[pin] == "output":
                        drive(net, f"{instance.name}.{pin}")
                        model.inputs.append((model.signal(net), UNKNOWN, f"{instance.name}.{pin}[{len(nets) - 1 - bit}]"))
                    elif directions[pin] == "input":
                        model.sram_inputs.append((net, f"{instance.name}.{pin}"))
                    else:
                        fail(f"{instance.name}: SRAM pin {pin} direction {directions[pin]}")
            counts["sram"] += 1
            continue
        if instance.cell.startswith("sg13g2_IOPad"):
            library = cells.get(instance.cell)
            if library is None:
                fail(f"no Liberty for {instance.cell}")
            functions = {pin.name(): pin.attributes.get("function") for pin in library.children("pin")}
            if instance.cell == "sg13g2_IOPadIn" and functions.get("p2c") == "pad":
                pad_in[instance.pins["pad"][0]] = instance.pins["p2c"][0]
            elif instance.cell == "sg13g2_IOPadOut16mA" and functions.get("pad") == "c2p":
                pad_out[instance.pins["pad"][0]] = instance.pins["c2p"][0]
            elif not instance.pins and not any(functions.values()):
                counts["supply pad"] += 1
                continue
            else:
                fail(f"{instance.name}: pad cell {instance.cell} is not modeled")
            counts["signal pad"] += 1
            continue
        if instance.cell not in cells:
            fail(f"{instance.name}: cell {instance.cell} is in no library")
        if instance.cell not in cell_cache:
            cell_cache[instance.cell] = cell_model(instance.cell, cells[instance.cell])
        std_instances.append(instance)
        counts["standard"] += 1
    print("atpg_model: " + ", ".join(f"{count} {kind} cells" for kind, count in sorted(counts.items())), flush=True)

    # primary inputs through their pads
    for name, (direction, bits) in ports.items():
        for bit in bits:
            if direction == "input":
                if bit not in pad_in:
                    fail(f"input {bit} has no input pad")
                net = pad_in[bit]
                if bit in CLOCK_PORTS:
                    kind = ONE if CLOCK_PORTS[bit] else ZERO
                elif bit in ("test_mode", "rst_n"):
                    kind = ONE
                elif bit == "scan_en":
                    kind = MODE
                elif bit in SCAN_INPUTS:
                    kind = ZERO
                else:
                    kind = FREE
                drive(net, f"pad {bit}")
                model.inputs.append((model.signal(net), kind, bit))
            elif bit not in pad_out:
                fail(f"output {bit} has no output pad")

    # standard cells as nodes; a flop's state is an input of the model
    flop_instances = {}
    for instance in std_instances:
        kind, inputs, output, program, clock = cell_cache[instance.cell]
        for pin in instance.pins:
            if pin not in inputs and pin != output:
                fail(f"{instance.name}: pin {pin} not in {instance.cell}")
        for pin in inputs:
            if pin not in instance.pins or len(instance.pins[pin]) != 1:
                if kind == "latch" and pin == clock:
                    continue
                fail(f"{instance.name}: input {pin} unconnected")
        if output not in instance.pins or len(instance.pins[output]) != 1:
            fail(f"{instance.name}: output {output} unconnected")
        out_net = instance.pins[output][0]
        drive(out_net, f"{instance.name}.{output}")
        if kind == "flop":
            state = model.signal(out_net)
            model.inputs.append((state, STATE, instance.name))
            capture = model.signal(f"{instance.name}/capture")
            nets = [instance.pins[pin][0] for pin in inputs]
            input_signals = [model.signal(net) for net in nets] + [state]
            pins = inputs + [None]
            flop_instances[instance.name] = len(model.nodes)
            model.nodes.append([instance.name, instance.cell, kind, capture, input_signals, pins,
                                model.program(program)])
            for net in nets:
                readers[net].append((instance.name, kind))
            continue
        used = [pin for pin in inputs if not (kind == "latch" and pin == clock)]
        nets = [instance.pins[pin][0] for pin in used]
        model.nodes.append([instance.name, instance.cell, kind, model.signal(out_net),
                            [model.signal(net) for net in nets], used, model.program(program)])
        for net in nets:
            readers[net].append((instance.name, kind))
        if kind == "latch":
            readers[instance.pins[clock][0]].append((instance.name, "latch-clock"))
    for net, _ in model.sram_inputs:
        readers[net].append(("sram", "sram"))

    # constants in pin connections
    for name in list(model.index):
        if name.startswith("1'b") and name not in drivers:
            drivers[name] = "constant"
            model.inputs.append((model.signal(name), ONE if name.endswith("1") else ZERO, name))

    # every read net has one driver
    for net in list(readers) + list(pad_out.values()):
        if net not in drivers:
            fail(f"net {net} is read but not driven")
    for net, _ in model.sram_inputs:
        model.signal(net)

    # observed points: the flops' captured values and the strobed outputs
    for instance in std_instances:
        if instance.name in flop_instances:
            node = model.nodes[flop_instances[instance.name]]
            model.observed.append((node[3], "flop", instance.name))
    for port, net in sorted(pad_out.items()):
        if port in UNOBSERVED_OUTPUTS:
            continue
        model.observed.append((model.signal(net), "output", port))

    # order the nodes so that every input is computed first
    driver_node = {}
    for position, node in enumerate(model.nodes):
        driver_node[node[3]] = position
    input_signals = {signal for signal, _, _ in model.inputs}
    pending = [0] * len(model.nodes)
    users = collections.defaultdict(list)
    for position, node in enumerate(model.nodes):
        for signal in node[4]:
            if signal in driver_node and signal not in input_signals:
                pending[position] += 1
                users[driver_node[signal]].append(position)
            elif signal not in input_signals and signal not in driver_node:
                fail(f"signal {model.signals[signal]} of {node[0]} has no source")
    ready = collections.deque(position for position in range(len(model.nodes)) if pending[position] == 0)
    order = []
    while ready:
        position = ready.popleft()
        order.append(position)
        for user in users[position]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(model.nodes):
        looped = [model.nodes[position][0] for position in range(len(model.nodes)) if pending[position]]
        fail(f"combinational loop through {len(looped)} cells, for example {looped[:5]}")
    model.nodes = [model.nodes[position] for position in order]
    model.flop_node = {node[0]: position for position, node in enumerate(model.nodes) if node[2] == "flop"}

    # the clock network: nets that carry an edge from a clock pad
    edge_pins = {}
    for position, node in enumerate(model.nodes):
        kind, pins = node[2], node[5]
        program = model.programs[node[6]]
        if kind == "gate":
            edge_pins[position] = {"CLK"}
        elif kind == "comb" and len(pins) == 1 and program in (BUFFER_PROGRAM, INVERTER_PROGRAM):
            edge_pins[position] = {pins[0]}
        elif kind == "comb" and set(pins) == {"A0", "A1", "S"}:
            edge_pins[position] = {"A0", "A1"}
    reading = collections.defaultdict(list)
    for position, node in enumerate(model.nodes):
        for slot, signal in enumerate(node[4]):
            reading[signal].append((position, slot))
    clock_nets = [signal for signal, kind, label in model.inputs if label in CLOCK_PORTS]
    frontier = list(clock_nets)
    model.edge = set(clock_nets)
    # The tree builder may put inverter pairs into a clock tree, so a clock passes inverters too, but
    # every clock pin must see the pad's own edge.
    inverted = {signal: 0 for signal in clock_nets}
    clock_sinks = collections.Counter()
    while frontier:
        signal = frontier.pop()
        for position, slot in reading[signal]:
            node = model.nodes[position]
            pin = node[5][slot]
            if node[2] in ("flop", "gate") and pin == "CLK":
                if inverted[signal]:
                    fail(f"clock net {model.signals[signal]} reaches {node[0]} inverted")
                if node[2] == "flop":
                    clock_sinks["flop clock pins"] += 1
                    continue
            if pin in edge_pins.get(position, ()):
                parity = inverted[signal] ^ (model.programs[node[6]] == INVERTER_PROGRAM)
                if node[3] not in model.edge:
                    model.edge.add(node[3])
                    inverted[node[3]] = parity
                    frontier.append(node[3])
                elif inverted[node[3]] != parity:
                    fail(f"clock net {model.signals[node[3]]} is reached with both polarities")
                continue
            fail(f"clock net {model.signals[signal]} reaches data pin {pin} of {node[0]}")
    for signal in model.edge:
        for instance, kind in readers.get(model.signals[signal], []):
            if kind in ("latch-clock", "sram"):
                clock_sinks[f"{kind} pins"] += 1
    for node in model.nodes:
        if node[2] == "flop" and node[4][node[5].index("CLK")] not in model.edge:
            fail(f"{node[0]}: clock pin not reached from a clock pad")
        if node[2] == "gate" and node[4][node[5].index("CLK")] not in model.edge:
            fail(f"{node[0]}: clock gate not on the clock network")
    print(f"atpg_model: clock network of {len(model.edge)} nets to "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(clock_sinks.items())), flush=True)

    # test mode settings must open every clock, hold every clear off and select the capture path
    for mode in (0, 1):
        values = constant_values(model, mode)
        problems = collections.Counter()
        for node in model.nodes:
            if node[2] != "flop":
                continue
            pins = dict(zip(node[5], node[4]))
            if values[pins["CLK"]] != 1:
                problems["clock not open"] += 1
            if values[pins["RESET_B"]] != 1:
                problems["clear not held off"] += 1
            if values[pins["SCE"]] != mode:
                problems[f"scan enable not {mode}"] += 1
        if problems:
            fail(f"test mode with scan_en={mode}: " + ", ".join(f"{n} flops {p}" for p, n in problems.items()))
    print("atpg_model: with test_mode=1 and rst_n=1 every flop has an open clock and its clear held off, "
          "and its scan enable follows scan_en", flush=True)

    # scan chains of the stitch, each from its scan-in pad
    chains = {}
    with open(arguments.chains) as source:
        for row in csv.DictReader(source):
            if row["clock_tree"] == "lockup":
                continue
            name = row["instance"].replace("\\", "")
            if name not in model.flop_node:
                fail(f"chain flop {name} not in the netlist")
            chains.setdefault(int(row["chain"]), []).append(name)
    model.chains = [chains[index] for index in sorted(chains)]
    in_chains = {name for chain in model.chains for name in chain}
    if in_chains != set(model.flop_node):
        fail(f"{len(set(model.flop_node) - in_chains)} flops are not in a chain")
    print("atpg_model: chains of " + ", ".join(str(len(chain)) for chain in model.chains) + " flops", flush=True)

    build_faults(model, cell_cache)
    write_model(model, out)


def constant_values(model, mode, relax=()):
    """Values that the test settings fix: 0, 1 or None."""
    values = [None] * len(model.signals)
    for signal, kind, label in model.inputs:
        if kind == ZERO:
            values[signal] = 0
        elif kind == ONE and label not in relax:
            values[signal] = 1
        elif kind == MODE and label not in relax:
            values[signal] = mode
    for node in model.nodes:
        values[node[3]] = partial_evaluate(model.programs[node[6]], [values[s] for s in node[4]])
    return values


def partial_evaluate(program, inputs):
    stack = []
    for operation in program:
        kind = operation[0]
        if kind == "in":
            stack.append(inputs[operation[1]])
        elif kind == "const0":
            stack.append(0)
        elif kind == "const1":
            stack.append(1)
        elif kind == "not":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        else:
            right, left = stack.pop(), stack.pop()
            if kind == "and":
                stack.append(0 if 0 in (left, right) else (1 if left == right == 1 else None))
            elif kind == "or":
                stack.append(1 if 1 in (left, right) else (0 if left == right == 0 else None))
            else:
                stack.append(None if None in (left, right) else left ^ right)
    return stack[0]


def truth(program, count, pin, value):
    """Output of a cell with one input fixed, over every value of the others: 0, 1 or None."""
    results = set()
    for word in range(1 << count):
        inputs = [(word >> position) & 1 for position in range(count)]
        inputs[pin] = value
        results.add(partial_evaluate(program, inputs))
        if len(results) > 1:
            return None
    return results.pop()


class Faults:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, keep, other):
        keep, other = self.find(keep), self.find(other)
        if keep != other:
            self.parent[other] = keep


def build_faults(model, cell_cache):
    """Stuck-at faults on every standard cell pin, collapsed by equivalence."""
    sets = Faults()
    faults = []
    output_fault = {}
    fanout = collections.Counter()
    for position, node in enumerate(model.nodes):
        for signal, pin in zip(node[4], node[5]):
            if pin is not None:
                fanout[signal] += 1
    observed_signals = {signal for signal, _, _ in model.observed}
    sram_signals = collections.Counter(model.index[net] for net, _ in model.sram_inputs)
    for signal in observed_signals:
        fanout[signal] += 1
    for signal, count in sram_signals.items():
        fanout[signal] += count

    def new(instance, pin, value, signal, node, slot, flags):
        faults.append((instance, pin, value, signal, node, slot, flags))
        sets.add()
        return len(faults) - 1

    # output pins: a fault on the net that the pin drives
    state_signal = {node[0]: node[4][-1] for node in model.nodes if node[2] == "flop"}
    for position, node in enumerate(model.nodes):
        instance, cell, kind = node[0], node[1], node[2]
        output_pin = cell_cache[cell][2]
        signal = state_signal[instance] if kind == "flop" else node[3]
        edge = signal in model.edge
        for value in (0, 1):
            output_fault[(signal, value)] = new(instance, output_pin, value, signal, -1, -1, "edge" if edge else "")
        if edge:
            sets.union(output_fault[(signal, 0)], output_fault[(signal, 1)])

    # input pins: a fault seen by this pin alone
    for position, node in enumerate(model.nodes):
        instance, cell, kind = node[0], node[1], node[2]
        program = model.programs[node[6]]
        count = len(node[4])
        for slot, pin in enumerate(node[5]):
            if pin is None:
                continue
            signal = node[4][slot]
            edge = signal in model.edge
            created = []
            for value in (0, 1):
                index = new(instance, pin, value, signal, position, slot, "edge" if edge else "")
                created.append(index)
                # a pin value that fixes the output, and a net with this pin alone as its load
                if kind != "flop" and not edge and node[3] not in model.edge:
                    fixed = truth(program, count, slot, value)
                    if fixed is not None:
                        sets.union(output_fault[(node[3], fixed)], index)
                if fanout[signal] == 1 and (signal, value) in output_fault and not edge:
                    sets.union(output_fault[(signal, value)], index)
            if edge:
                sets.union(created[0], created[1])
                if fanout[signal] == 1 and (signal, 0) in output_fault:
                    sets.union(output_fault[(signal, 0)], created[0])
        if kind == "latch":
            enable = cell_cache[cell][4]
            for value in (0, 1):
                new(instance, enable, value, -1, position, -1, "unmodeled")

    model.faults = faults
    model.representative = [sets.find(index) for index in range(len(faults))]
    collapsed = len({index for index in model.representative})
    print(f"atpg_model: {len(faults)} faults on {len(model.nodes)} cells, {collapsed} after collapsing", flush=True)


def write_model(model, out):
    # the simulator's text form
    codes = {"in": None, **OP_CODES}
    representatives = sorted(set(model.representative))
    with open(out / "model.txt", "w") as text:
        text.write(f"atpg_model {len(model.signals)} {len(model.programs)} {len(model.nodes)} "
                   f"{len(model.inputs)} {len(model.observed)} {len(representatives)}\n")
        for program in model.programs:
            operations = [str(operation[1]) if operation[0] == "in" else str(codes[operation[0]])
                          for operation in program]
            text.write(f"p {len(operations)} {' '.join(operations)}\n")
        for node in model.nodes:
            text.write(f"n {node[6]} {node[3]} {len(node[4])} {' '.join(map(str, node[4]))}\n")
        for signal, kind, _ in model.inputs:
            text.write(f"i {signal} {kind}\n")
        for signal, _, _ in model.observed:
            text.write(f"o {signal}\n")
        for index in representatives:
            instance, pin, value, signal, node, slot, flags = model.faults[index]
            edge = 1 if flags == "edge" else 0
            text.write(f"f {signal} {node} {slot} {value} {edge}\n")
    model.collapsed = representatives
    with open(out / "model.pkl", "wb") as handle:
        pickle.dump(model, handle, protocol=pickle.HIGHEST_PROTOCOL)
    print(f"atpg_model: {len(model.signals)} signals, {len(model.nodes)} nodes, {len(model.inputs)} inputs, "
          f"{len(model.observed)} observed points written to {out}", flush=True)


if __name__ == "__main__":
    main()
