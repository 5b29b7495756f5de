"""SAT-based test generation for one fault on its cone"""
import collections

from pysat.solvers import Solver

from atpg_model import FREE, MODE, ONE, STATE, UNKNOWN, ZERO, constant_values

SOLVER = "glucose4"
TEST_LABELS = {"test_mode", "scan_en", "rst_n", "adc_clk", "ring_clk", "adc_a[0]", "adc_a[1]", "adc_a[2]", "adc_a[3]"}
RESET_LABELS = {"rst_n"}
# A fault seen at more points is tried on the first of them only, so its proof of no test is not complete.
OBSERVATION_LIMIT = 256


class Context:
    """Structure of the model that every fault shares."""

    def __init__(self, model):
        self.model = model
        self.driver = {}
        for position, node in enumerate(model.nodes):
            self.driver[node[3]] = position
        self.readers = collections.defaultdict(list)
        for position, node in enumerate(model.nodes):
            for signal in set(node[4]):
                self.readers[signal].append(position)
        self.input_of = {signal: position for position, (signal, _, _) in enumerate(model.inputs)}
        self.observed = {signal: position for position, (signal, _, _) in enumerate(model.observed)}
        self.sram_inputs = {model.index[net] for net, _ in model.sram_inputs}
        self.tie_nodes = {position for position, node in enumerate(model.nodes) if node[2] == "tie"}

        # signals that an SRAM output can reach, which need the third value
        unknown = [signal for signal, kind, _ in model.inputs if kind == UNKNOWN]
        self.maybe_unknown = set(unknown)
        frontier = list(unknown)
        while frontier:
            signal = frontier.pop()
            for position in self.readers[signal]:
                output = model.nodes[position][3]
                if output not in self.maybe_unknown:
                    self.maybe_unknown.add(output)
                    frontier.append(output)

        # values fixed by the test settings, and by the tie cells alone
        self.constants = [constant_values(model, mode) for mode in (0, 1)]
        self.without_test = constant_values(model, 0, relax=TEST_LABELS)
        self.without_reset = [constant_values(model, mode, relax=RESET_LABELS) for mode in (0, 1)]


class Encoder:
    def __init__(self, budget):
        self.solver = Solver(name=SOLVER)
        self.variables = 1
        self.true = 1
        self.solver.add_clause([1])
        self.cache = {}
        self.budget = budget

    def new(self):
        self.variables += 1
        return self.variables

    def conjunction(self, a, b):
        t = self.true
        if a == -t or b == -t or a == -b:
            return -t
        if a == t:
            return b
        if b == t or a == b:
            return a
        key = (min(a, b), max(a, b), "and")
        if key in self.cache:
            return self.cache[key]
        y = self.new()
        self.solver.add_clause([-y, a])
        self.solver.add_clause([-y, b])
        self.solver.add_clause([y, -a, -b])
        self.cache[key] = y
        return y

    def disjunction(self, a, b):
        return -self.conjunction(-a, -b)

    def exclusive(self, a, b):
        t = self.true
        if a == t:
            return -b
        if a == -t:
            return b
        if b == t:
            return -a
        if b == -t:
            return a
        if a == b:
            return -t
        if a == -b:
            return t
        key = (min(a, b), max(a, b), "xor")
        if key in self.cache:
            return self.cache[key]
        y = self.new()
        self.solver.add_clause([-y, a, b])
        self.solver.add_clause([-y, -a, -b])
        self.solver.add_clause([y, -a, b])
        self.solver.add_clause([y, a, -b])
        self.cache[key] = y
        return y

    # a value is a pair of literals (is one, is zero); a two-valued signal has zero = -one
    def evaluate(self, program, inputs, three):
        stack = []
        t = self.true
        for operation in program:
            kind = operation[0]
            if kind == "in":
                stack.append(inputs[operation[1]])
            elif kind == "const0":
                stack.append((-t, t))
            elif kind == "const1":
                stack.append((t, -t))
            elif kind == "not":
                one, zero = stack.pop()
                stack.append((zero, one))
            else:
                (b1, b0), (a1, a0) = stack.pop(), stack.pop()
                if not three:
                    if kind == "and":
                        y = self.conjunction(a1, b1)
                    elif kind == "or":
                        y = self.disjunction(a1, b1)
                    else:
                        y = self.exclusive(a1, b1)
                    stack.append((y, -y))
                elif kind == "and":
                    stack.append((self.conjunction(a1, b1), self.disjunction(a0, b0)))
                elif kind == "or":
                    stack.append((self.disjunction(a1, b1), self.conjunction(a0, b0)))
                else:
                    stack.append((self.disjunction(self.conjunction(a1, b0), self.conjunction(a0, b1)),
                                  self.disjunction(self.conjunction(a1, b1), self.conjunction(a0, b0))))
        return stack[0]


def generate(context, fault_index, mode, relax=frozenset(), budget=20000, observation_limit=OBSERVATION_LIMIT):
    """Test for one fault: ("test", {input: bit}), ("untestable", None) or ("aborted", None)."""
    model = context.model
    _, _, value, signal, node, slot, flags = model.faults[fault_index]
    edge = flags == "edge"
    stuck = 0 if edge else value

    # fault cone and the points that observe it
    if node < 0:
        starts = [signal]
    else:
        starts = [model.nodes[node][3]]
    faulty_nodes = set()
    faulty_signals = set(starts)
    frontier = list(starts)
    while frontier:
        current = frontier.pop()
        for position in context.readers[current]:
            if position not in faulty_nodes:
                faulty_nodes.add(position)
                output = model.nodes[position][3]
                if output not in faulty_signals:
                    faulty_signals.add(output)
                    frontier.append(output)
    if node >= 0:
        faulty_nodes.add(node)
    observing = [s for s in faulty_signals if s in context.observed]
    if "sram" in relax:
        observing += [s for s in faulty_signals if s in context.sram_inputs]
    if not observing:
        return "untestable", None
    truncated = observation_limit is not None and len(observing) > observation_limit
    if truncated:
        observing = sorted(observing)[:observation_limit]

    # every node that the good machine needs
    needed = set()
    roots = list(observing) + ([signal] if node < 0 else list(model.nodes[node][4]))
    frontier = [s for s in roots]
    seen = set(frontier)
    while frontier:
        current = frontier.pop()
        if current in context.input_of:
            continue
        position = context.driver[current]
        needed.add(position)
        for source in model.nodes[position][4]:
            if source not in seen:
                seen.add(source)
                frontier.append(source)

    encoder = Encoder(budget)
    t = encoder.true
    three = set() if "sram" in relax else context.maybe_unknown
    good = {}
    variables = {}

    def input_value(source):
        position = context.input_of[source]
        _, kind, label = model.inputs[position]
        relaxed = ("test" in relax and label in TEST_LABELS) or ("reset" in relax and label in RESET_LABELS)
        if kind in (FREE, STATE) or relaxed or (kind == UNKNOWN and "sram" in relax):
            variable = encoder.new()
            variables[position] = variable
            return (variable, -variable)
        if kind == ZERO:
            return (-t, t)
        if kind == ONE:
            return (t, -t)
        if kind == MODE:
            return (t, -t) if mode else (-t, t)
        return (-t, -t)

    def good_value(source):
        if source not in good:
            good[source] = input_value(source)
        return good[source]

    for position in sorted(needed):
        entry = model.nodes[position]
        if "tie" in relax and position in context.tie_nodes:
            variable = encoder.new()
            good[entry[3]] = (variable, -variable)
            continue
        inputs = [good_value(source) for source in entry[4]]
        unknown = any(source in three for source in entry[4])
        good[entry[3]] = encoder.evaluate(model.programs[entry[6]], inputs, unknown)

    # faulty machine on the cone
    forced = (t, -t) if stuck else (-t, t)
    faulty = {}
    if node < 0:
        faulty[signal] = forced
    for position in sorted(faulty_nodes & needed):
        entry = model.nodes[position]
        output = entry[3]
        if output in faulty:
            continue
        inputs = [faulty[source] if source in faulty else good_value(source) for source in entry[4]]
        if position == node:
            inputs[slot] = forced
        reference = [good_value(source) for source in entry[4]]
        if inputs == reference:
            continue
        if "tie" in relax and position in context.tie_nodes:
            continue
        unknown = any(source in three for source in entry[4])
        faulty[output] = encoder.evaluate(model.programs[entry[6]], inputs, unknown)

    # a difference at one observing point at least
    differences = []
    for point in observing:
        if point not in faulty:
            continue
        g1, g0 = good[point]
        f1, f0 = faulty[point]
        if point in three:
            difference = encoder.disjunction(encoder.conjunction(g1, f0), encoder.conjunction(g0, f1))
        else:
            difference = encoder.exclusive(g1, f1)
        if difference != -t:
            differences.append(difference)
    if not differences:
        encoder.solver.delete()
        return ("aborted", None) if truncated else ("untestable", None)
    encoder.solver.add_clause(differences)

    encoder.solver.conf_budget(budget)
    result = encoder.solver.solve_limited()
    if result is None:
        encoder.solver.delete()
        return "aborted", None
    if not result:
        encoder.solver.delete()
        return ("aborted", None) if truncated else ("untestable", None)
    assignment = set(literal for literal in encoder.solver.get_model() if literal > 0)
    encoder.solver.delete()
    return "test", {position: int(variable in assignment) for position, variable in variables.items()}


def classify(context, fault_index, budget):
    """Class of a fault that has no test in either mode."""
    model = context.model
    _, _, value, signal, node, slot, flags = model.faults[fault_index]
    if flags == "unmodeled":
        return "not modeled"
    site = signal if node < 0 else model.nodes[node][4][slot]
    stuck = 0 if flags == "edge" else value

    # a site that the ties alone hold at the stuck value
    if context.without_test[site] == stuck:
        return "tied"

    def testable(mode, relax):
        status, _ = generate(context, fault_index, mode, frozenset(relax), budget)
        return status

    everything = testable(0, {"test", "sram", "tie"})
    if everything == "untestable":
        return "redundant"
    if everything == "aborted":
        return "unclassified"
    for mode in (0, 1):
        if testable(mode, {"tie"}) == "test":
            return "tied"
    for mode in (0, 1):
        if testable(mode, {"sram"}) == "test":
            return "sram"
    for mode in (0, 1):
        if testable(mode, {"reset"}) == "test":
            return "reset"
    return "test_mode"
