#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

usage: eco_cone.py [--exact FILE | --exact-all | --rectify-proved] [--changed REGEX] [--prefix NAME] OLD.v NEW.v
                   OUT_DIR LIBERTY...

Both netlists are simulated on the same random values of every port, register output and macro output, which
keep their names across synthesis runs. An endpoint (register input, clock-gate enable, macro input or output
port) whose values differ has changed. Old nets then take the function of the nearest new nets, endpoint gates
get one input moved onto a new net, and endpoints left over take their whole new cone. A new net is copied gate
by gate until it meets a net whose values some net of the old netlist already has. Gates of the old netlist that
then drive nothing are swept.

Endpoints listed in the --exact file (instance, pin and bit, tab-separated, as eco_patch.tsv gives them) take a
copy of their new cone down to registers, macros, ports and old nets that no step of the patch reaches, through
every new net that the registers named by --changed (those that the new logic reads) reach. Such a cone stops at
an old net only where ABC's SAT check (yosys-abc, iprove) proves the two nets' cones equal; otherwise it copies
one level deeper. Sign-off's equivalence check named the endpoints that the simulation let through wrongly.

A register of the new netlist that the old one lacks is added as a new flop, named with the prefix like the new
gates, clocked from the clock net of an old register of its own cone or fanout, and its inputs take a copy of
their new cones. New flops are left off the scan chains.

With --exact-all every changed endpoint takes an exact cone, and no old net is rectified and no gate input moved,
so that no endpoint outside the change reads a net whose function the samples alone vouched for. The cones share
their gates.

With --rectify-proved every endpoint whose samples agree is first proved unchanged, in one miter of both netlists
that ABC sweeps; an endpoint that it does not prove counts as changed. Sampling alone let through 1,075 endpoints
whose next values differ only in rare cases (sign-off's equivalence check found them in ECO 6u). Counterexamples
of those endpoints then join the samples, so that the search for rectifications sees them, after it has done with
the endpoints whose first samples differ.

The samples then choose old nets to rectify, as without options, until one brings fewer
than RECTIFY_MIN_POINTS endpoints right. A rectified net's new net is then copied as an exact cone that stops at no
old net that any rectification reaches, and every endpoint that a rectified net reaches, changed or not, stands
only where ABC proves it equal to the new netlist's endpoint with the rectified nets read from their new nets. Every
changed endpoint that no proof brings right, and every unproved endpoint, takes an exact cone as with --exact-all,
and no gate input is moved. Where a few old nets carry a change to many endpoints (the shift of a queue's entries),
the patch then enters the old netlist at those nets rather than at every endpoint.

OUT_DIR gets eco_patch.tcl (the edits, for the layout session), eco_patch.rpt and eco_patch.tsv (the changed
endpoints).
"""

import gzip
import heapq
import random
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import numpy

WORDS = 4
BITS_PER_WORD = 2048
BITS = WORDS * BITS_PER_WORD
MASK = (1 << BITS) - 1
# a match on a net that is nearly constant over the samples is not trusted
MIN_ONES = 16
# names of the patch's gates and flops; each ECO on an earlier ECO's layout needs a prefix of its own
PREFIX = "eco12"
TRIED_NETS = 150
TRIED_TARGETS = 4
# old nets whose proof an exact cone's stop tries before it copies one level deeper
PROOF_TRIES = 3
# with --rectify-proved the search for rectifications ends at the first that brings fewer endpoints right
RECTIFY_MIN_POINTS = 8
INVERTER = "INVx1_ASAP7_75t_R"
AND_GATE = "AND2x2_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"
SCAN_PINS = {"SI", "SE"}
HELD_LOW = {"scan_en"}
SKIPPED_OUTPUTS = re.compile(r"^scan_out\[")


# liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            state = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth:
                    char = body[pin_index]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            if any(re.search(r"\bI?Q", function) for function in functions.values()):
                state = True
            cells[name] = {"pins": pins, "functions": functions, "state": state}
    return cells


def compile_function(text, inputs):
    parts = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text):
        if token in inputs:
            parts.append("v[%d]" % inputs.index(token))
        elif token in ("0", "1"):
            parts.append("MASK" if token == "1" else "0")
        elif token[0].isalpha() or token[0] == "_":
            raise SystemExit("eco_cone: function %s names %s, which is no input" % (text, token))
        else:
            parts.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
    return eval("lambda v: (%s) & MASK" % " ".join(parts), {"MASK": MASK})


# structural Verilog as written by synthesis and by the layout tool
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[().,{};=\[\]:]")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = {}
    assigns = []

    def net_name():
        nonlocal position
        token = tokens[position]
        position += 1
        if token.startswith("\\"):
            token = token[1:]
        if position < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            token = "%s[%s]" % (token, tokens[position + 1])
            position += 3
        return token

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.append(net_name())
            position += 1
            return bits
        if tokens[position] == ")":
            return []
        if re.match(r"\d+'", tokens[position]):
            value = tokens[position]
            position += 1
            return ["'" + value]
        return [net_name()]

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "wire", "input", "output", "inout"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] not in (",", "(", ")"):
                    names.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            if kind in ("input", "output"):
                for name in names:
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (name, bit)] = kind
                    else:
                        ports[name] = kind
            continue
        if token == "endmodule":
            position += 1
            continue
        if token == "assign":
            position += 1
            target = expression()
            position += 1
            source = expression()
            position += 1
            assigns.extend(zip(target, source))
            continue
        master = token
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            pins[pin] = expression()
            position += 1
        position += 2
        instances[name] = (master, pins)
    return ports, instances, assigns


BUFFER = re.compile(r"^(BUF|HB)")


def identity(values):
    return values[0]


class Design:
    def __init__(self, path, cells, names=None):
        self.ports, self.instances, assigns = read_netlist(path)
        # a register keeps its name across synthesis runs but for the suffix of its inferred type, which changes
        # with its enable: such a register takes the old netlist's name
        if names is not None:
            by_base = defaultdict(list)
            for name in names:
                by_base[name.split("$")[0]].append(name)
            for name in sorted(self.instances):
                if name in names or "$" not in name or not cells.get(self.instances[name][0], {}).get("state"):
                    continue
                matching = [other for other in by_base.get(name.split("$")[0], ()) if other not in self.instances]
                if len(matching) == 1:
                    self.instances[matching[0]] = self.instances.pop(name)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.assigns = dict(assigns)
        self.width = {}
        for name, (master, pins) in self.instances.items():
            info = cells.get(master)
            if info is None:
                if pins:
                    raise SystemExit("eco_cone: no Liberty cell %s for %s" % (master, name))
                continue
            for pin, nets in pins.items():
                direction = info["pins"].get(pin)
                if direction is None:
                    raise SystemExit("eco_cone: cell %s has no pin %s" % (master, pin))
                self.width[(name, pin)] = len(nets)
                for bit, net in enumerate(nets):
                    key = (name, pin, bit)
                    if direction == "output":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        for target, source in self.assigns.items():
            self.loads[source].append(("=", target, 0))
        self.prepare()

    def is_state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    def is_source(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return self.ports.get(net) == "input"
        return self.is_state(driver[0])

    def prepare(self):
        compiled = {}
        gates = []
        for name, (master, pins) in self.instances.items():
            info = self.cells.get(master)
            if info is None or info["state"] or not info["functions"]:
                continue
            inputs = [pin for pin in pins if info["pins"][pin] == "input"]
            outputs = []
            for pin, function in info["functions"].items():
                if pin in pins:
                    key = (master, pin, tuple(inputs))
                    if key not in compiled:
                        compiled[key] = compile_function(function, inputs)
                    outputs.append((pins[pin][0], compiled[key]))
            gates.append((name, [pins[pin][0] for pin in inputs], outputs))
        for target, source in self.assigns.items():
            gates.append((("=", target), [source], [(target, identity)]))
        self.compiled = compiled

        # gates in the order of their inputs
        produced = {}
        for index, (name, inputs, outputs) in enumerate(gates):
            for net, function in outputs:
                produced[net] = index
        waiting = defaultdict(list)
        count = [0] * len(gates)
        for index, (name, inputs, outputs) in enumerate(gates):
            for net in inputs:
                if net in produced:
                    count[index] += 1
                    waiting[produced[net]].append(index)
        ready = [index for index in range(len(gates)) if count[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for other in waiting[index]:
                count[other] -= 1
                if count[other] == 0:
                    ready.append(other)
        if len(order) != len(gates):
            stuck = [gates[index][0] for index in range(len(gates)) if count[index]]
            raise SystemExit("eco_cone: %d gates in a loop, for example %s" % (len(stuck), stuck[:5]))
        self.gates = [gates[index] for index in order]
        self.fanout = defaultdict(list)
        self.position = {}
        for position, (name, inputs, outputs) in enumerate(self.gates):
            self.position[name] = position
            for net in inputs:
                self.fanout[net].append(position)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            info = self.cells.get(master)
            if info is None or not info["state"]:
                continue
            for pin, nets in pins.items():
                if info["pins"][pin] != "input" or pin in SCAN_PINS or "CLK" in pin.upper():
                    continue
                for bit, net in enumerate(nets):
                    points[(name, pin, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not SKIPPED_OUTPUTS.match(port):
                points[("port", port, 0)] = port
        return points

    def simulate(self, sources):
        values = {"'1'b0": 0, "'1'b1": MASK}
        for port, direction in sorted(self.ports.items()):
            if direction == "input":
                values[port] = 0 if port in HELD_LOW else sources(("port", port, 0))
        for name in sorted(self.instances):
            master, pins = self.instances[name]
            info = self.cells.get(master)
            if info is None or not info["state"]:
                continue
            for pin, nets in sorted(pins.items()):
                if info["pins"][pin] == "output":
                    for bit, net in enumerate(nets):
                        values[net] = sources((name, pin, bit))
        for name, inputs, outputs in self.gates:
            arguments = [values[net] for net in inputs]
            for net, function in outputs:
                values[net] = function(arguments)
        return values

    def resimulate(self, values, net, value):
        """Sets a net and settles its fan-out; returns the earlier values of every net that changed."""
        earlier = {net: values[net]}
        values[net] = value
        heap = list(self.fanout[net])
        heapq.heapify(heap)
        seen = set(heap)
        while heap:
            position = heapq.heappop(heap)
            name, inputs, outputs = self.gates[position]
            arguments = [values[other] for other in inputs]
            for output, function in outputs:
                result = function(arguments)
                if result != values[output]:
                    if output not in earlier:
                        earlier[output] = values[output]
                    values[output] = result
                    for follower in self.fanout[output]:
                        if follower not in seen:
                            seen.add(follower)
                            heapq.heappush(heap, follower)
        return earlier

    def cone(self, nets, stops=()):
        """Every net in the combinational fan-in of the given nets, down to the nets in stops."""
        found = set()
        front = list(nets)
        while front:
            net = front.pop()
            if net in found:
                continue
            found.add(net)
            if net in stops:
                continue
            driver = self.driver.get(net)
            if driver is not None and not self.is_state(driver[0]):
                master, pins = self.instances[driver[0]]
                info = self.cells[master]
                front.extend(nets[0] for pin, nets in pins.items() if info["pins"][pin] == "input")
            elif driver is None and net in self.assigns:
                front.append(self.assigns[net])
        return found

    def cone_value(self, net, source):
        """The net's values from its own cone, with source(key) giving register, macro and port values."""
        nets = self.cone([net])
        values = {"'1'b0": 0, "'1'b1": -1}
        positions = []
        for other in nets:
            driver = self.driver.get(other)
            if driver is None:
                if other in self.assigns:
                    positions.append(self.position[("=", other)])
                elif other not in values:
                    values[other] = source(("port", other, 0))
            elif self.is_state(driver[0]):
                values[other] = source(driver)
            else:
                positions.append(self.position[driver[0]])
        for position in sorted(set(positions)):
            name, inputs, outputs = self.gates[position]
            arguments = [values[other] for other in inputs]
            for output, function in outputs:
                values[output] = function(arguments)
        return values[net]

    def reach(self, net):
        """Every net in the combinational fan-out of a net."""
        found = set()
        front = [net]
        while front:
            current = front.pop()
            for position in self.fanout[current]:
                for output, function in self.gates[position][2]:
                    if output not in found:
                        found.add(output)
                        front.append(output)
        return found


def ones(value):
    return value.bit_count()


# A stop of an exact cone is proved: the two cones, down to registers, macros and ports, are written as one
# BLIF miter whose output is their exclusive OR, and ABC's SAT-based check must find it unsatisfiable. A
# satisfiable miter, an undecided one, a time-out or an error all leave the stop unproved.
PROOF_COMMAND = ["yosys-abc", "-c"]
PROOF_SECONDS = 300


def truth_table(function, count):
    rows = 1 << count
    columns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
    return function(columns) & ((1 << rows) - 1)


def blif_cone(design, top, tag, source_name, lines, tables, stops=None):
    """BLIF lines of a net's cone; a net in stops is read from the line name that stops gives it."""
    names = {}
    stops = stops or {}

    def name(net):
        if net not in names:
            names[net] = "%s%d" % (tag, len(names))
        return names[net]

    for net in sorted(design.cone([top], stops)):
        driver = design.driver.get(net)
        if net in stops:
            lines.append(".names %s %s\n1 1" % (stops[net], name(net)))
        elif net.startswith("'"):
            value = re.fullmatch(r"'1'b([01])", net)
            if value is None:
                raise ValueError("constant %s" % net)
            lines.append(".names %s" % name(net) + ("\n1" if value.group(1) == "1" else ""))
        elif driver is None and net in design.assigns:
            lines.append(".names %s %s\n1 1" % (name(design.assigns[net]), name(net)))
        elif driver is None and net in HELD_LOW:
            lines.append(".names %s" % name(net))
        elif driver is None or design.is_state(driver[0]):
            key = ("port", net, 0) if driver is None else driver
            lines.append(".names %s %s\n1 1" % (source_name(key), name(net)))
        else:
            master, pins = design.instances[driver[0]]
            info = design.cells[master]
            inputs = [pin for pin in pins if info["pins"][pin] == "input"]
            key = (master, driver[1], tuple(inputs))
            if key not in tables:
                tables[key] = truth_table(compile_function(info["functions"][driver[1]], inputs), len(inputs))
            table = tables[key]
            rows = ["".join("1" if row >> index & 1 else "0" for index in range(len(inputs))) + " 1"
                    for row in range(1 << len(inputs)) if table >> row & 1]
            lines.append(".names %s %s" % (" ".join(name(pins[pin][0]) for pin in inputs), name(net))
                         + "".join("\n" + row for row in rows))
    return name(top)


def prove_equal(new, new_net, old, old_net, tables):
    """True only where ABC proves the two nets' cones equal for every value of their sources."""
    sources = {}

    def source_name(key):
        if key not in sources:
            sources[key] = "s%d" % len(sources)
        return sources[key]

    lines = []
    try:
        new_top = blif_cone(new, new_net, "n", source_name, lines, tables)
        old_top = blif_cone(old, old_net, "o", source_name, lines, tables)
    except ValueError:
        return False
    return run_miter(sources, lines, new_top, old_top)


def prove_rectified(new, new_net, old, old_net, substituted, tables):
    """True only where ABC proves the old net's cone, with each substituted old net read from its new net (or that
    net's complement), equal to the new net's cone for every value of their sources."""
    sources = {}

    def source_name(key):
        if key not in sources:
            sources[key] = "s%d" % len(sources)
        return sources[key]

    lines = []
    try:
        new_top = blif_cone(new, new_net, "n", source_name, lines, tables)
        stops = {}
        for index, net in enumerate(sorted(old.cone([old_net], substituted) & set(substituted))):
            source, inverted = substituted[net]
            top = blif_cone(new, source, "r%d_" % index, source_name, lines, tables)
            lines.append(".names %s x%d\n%s 1" % (top, index, "0" if inverted else "1"))
            stops[net] = "x%d" % index
        old_top = blif_cone(old, old_net, "o", source_name, lines, tables, stops)
    except ValueError:
        return False
    return run_miter(sources, lines, new_top, old_top)


# Endpoints whose samples agree are proved unchanged in one miter of both netlists, one output an endpoint, by
# ABC's fraiging and SAT sweep; an output that is not reduced to constant 0 (a difference, or no answer) marks its
# endpoint changed. Sampling alone let through 1,074 registers whose next states differ only in rare cases (the
# credit FIFO's entries, the descriptors of every container), which sign-off's equivalence check found (ECO 6u).
UNCHANGED_COMMAND = "read_blif %s; strash; &get -n; &fraig -x -C 1000; &sat -a -z -C 1000; &put; write_blif %s"
UNCHANGED_SECONDS = 1800


def prove_unchanged(new, old, points, new_points, old_points):
    """The endpoints among points that ABC does not prove equal in both netlists."""
    if not points:
        return []
    sources = {}

    def source_name(key):
        if key not in sources:
            sources[key] = "s%d" % len(sources)
        return sources[key]

    lines = []
    tables = {}
    new_names = blif_nets(new, [new_points[point] for point in points], "n", source_name, lines, tables)
    old_names = blif_nets(old, [old_points[point] for point in points], "o", source_name, lines, tables)
    outputs = []
    for index, point in enumerate(points):
        outputs.append("m%d" % index)
        lines.append(".names %s %s m%d\n10 1\n01 1" % (new_names[new_points[point]], old_names[old_points[point]], index))
    text = [".model unchanged", ".inputs " + " ".join(sources.values()), ".outputs " + " ".join(outputs)] + lines + [".end"]
    with tempfile.TemporaryDirectory(prefix="eco_unchanged") as folder:
        path = os.path.join(folder, "miter.blif")
        rest = os.path.join(folder, "rest.blif")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        try:
            result = subprocess.run(["yosys-abc", "-c", UNCHANGED_COMMAND % (path, rest)], capture_output=True, text=True,
                                    timeout=UNCHANGED_SECONDS, cwd=folder, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise SystemExit("eco_cone: the proof of unchanged endpoints did not end in %d s" % UNCHANGED_SECONDS)
        if result.returncode != 0 or not os.path.exists(rest):
            raise SystemExit("eco_cone: the proof of unchanged endpoints failed: %s" % result.stdout[-500:])
        with open(rest) as handle:
            # lines that end in a backslash go on in the next
            written = handle.read().replace("\\\n", " ").split("\n")
    # an output is proved where ABC writes it as a constant 0: a .names line of its own with no row, or the row 0
    proved = set()
    for index, line in enumerate(written):
        words = line.split()
        if words[:1] == [".names"] and len(words) == 2 and words[1].startswith("m"):
            following = written[index + 1].strip() if index + 1 < len(written) else ""
            if following in ("0", "") or following.startswith("."):
                proved.add(words[1])
    declared = [line for line in written if line.startswith(".outputs")]
    if not declared or len(" ".join(declared).split()) - len(declared) != len(outputs):
        raise SystemExit("eco_cone: the proof of unchanged endpoints wrote an unexpected netlist")
    return [point for index, point in enumerate(points) if "m%d" % index not in proved]


# counterexamples that the samples take for endpoints found changed by the proof alone
PATTERN_BITS = 512
PATTERN_BATCH = 64


def counterexample(new, new_net, old, old_net):
    """Values of the sources, by key, for which the two nets differ, or None."""
    sources = {}

    def source_name(key):
        if key not in sources:
            sources[key] = "s%d" % len(sources)
        return sources[key]

    tables = {}
    lines = []
    try:
        new_top = blif_cone(new, new_net, "n", source_name, lines, tables)
        old_top = blif_cone(old, old_net, "o", source_name, lines, tables)
    except ValueError:
        return None
    text = [".model miter", ".inputs " + " ".join(sources.values()), ".outputs miter"] + lines
    text += [".names %s %s miter\n10 1\n01 1" % (new_top, old_top), ".end"]
    with tempfile.TemporaryDirectory(prefix="eco_cex") as folder:
        path = os.path.join(folder, "miter.blif")
        cex = os.path.join(folder, "cex.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        try:
            subprocess.run(PROOF_COMMAND + ["read_blif %s; strash; iprove; write_cex -n %s" % (path, cex)],
                           capture_output=True, text=True, timeout=PROOF_SECONDS, cwd=folder,
                           env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
        if not os.path.exists(cex):
            return None
        by_name = {name: key for key, name in sources.items()}
        pattern = {}
        with open(cex) as handle:
            for line in handle:
                match = re.match(r"^(s\d+)@0=([01])$", line.strip())
                if match and match.group(1) in by_name:
                    pattern[by_name[match.group(1)]] = int(match.group(2))
    return pattern or None


def blif_nets(design, tops, tag, source_name, lines, tables):
    """BLIF lines of the cones of many nets; returns the line name of each net."""
    names = {}

    def name(net):
        if net not in names:
            names[net] = "%s%d" % (tag, len(names))
        return names[net]

    for net in sorted(design.cone(tops)):
        driver = design.driver.get(net)
        if net.startswith("'"):
            value = re.fullmatch(r"'1'b([01])", net)
            if value is None:
                raise SystemExit("eco_cone: constant %s" % net)
            lines.append(".names %s" % name(net) + ("\n1" if value.group(1) == "1" else ""))
        elif driver is None and net in design.assigns:
            lines.append(".names %s %s\n1 1" % (name(design.assigns[net]), name(net)))
        elif driver is None and net in HELD_LOW:
            lines.append(".names %s" % name(net))
        elif driver is None or design.is_state(driver[0]):
            key = ("port", net, 0) if driver is None else driver
            lines.append(".names %s %s\n1 1" % (source_name(key), name(net)))
        else:
            master, pins = design.instances[driver[0]]
            info = design.cells[master]
            inputs = [pin for pin in pins if info["pins"][pin] == "input"]
            key = (master, driver[1], tuple(inputs))
            if key not in tables:
                tables[key] = truth_table(compile_function(info["functions"][driver[1]], inputs), len(inputs))
            table = tables[key]
            rows = ["".join("1" if row >> index & 1 else "0" for index in range(len(inputs))) + " 1"
                    for row in range(1 << len(inputs)) if table >> row & 1]
            lines.append(".names %s %s" % (" ".join(name(pins[pin][0]) for pin in inputs), name(net))
                         + "".join("\n" + row for row in rows))
    return names


def run_miter(sources, lines, new_top, old_top):
    text = [".model miter", ".inputs " + " ".join(sources.values()), ".outputs miter"] + lines
    text += [".names %s %s miter\n10 1\n01 1" % (new_top, old_top), ".end"]
    with tempfile.TemporaryDirectory(prefix="eco_proof") as folder:
        path = os.path.join(folder, "miter.blif")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        try:
            result = subprocess.run(PROOF_COMMAND + ["read_blif %s; strash; iprove" % path], capture_output=True,
                                    text=True, timeout=PROOF_SECONDS, cwd=folder, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return False
    verdicts = [line.split()[0] for line in result.stdout.splitlines()
                if line.split()[:1] in (["UNSATISFIABLE"], ["SATISFIABLE"], ["UNDECIDED"])]
    return result.returncode == 0 and verdicts == ["UNSATISFIABLE"]


# the endpoints' proofs of a rectification run in worker processes, which read these from their parent
PROOF_STATE = {}
PROOF_WORKERS = 6


def prove_point(item):
    point, new_net, old_net = item
    state = PROOF_STATE
    return point, prove_rectified(state["new"], new_net, state["old"], old_net, state["substituted"], state["tables"])


def main():
    arguments = sys.argv[1:]
    exact = set()
    changed_sources = None
    global PREFIX
    exact_all = False
    rectify_proved = False
    while arguments[:1] in (["--exact"], ["--changed"], ["--prefix"], ["--exact-all"], ["--rectify-proved"]):
        if arguments[0] in ("--exact-all", "--rectify-proved"):
            exact_all = True
            rectify_proved = rectify_proved or arguments[0] == "--rectify-proved"
            arguments = arguments[1:]
            continue
        if arguments[0] == "--exact":
            with open(arguments[1]) as handle:
                for line in handle:
                    if line.strip() and not line.startswith("#"):
                        name, pin, bit = line.rstrip("\n").split("\t")
                        exact.add((name, pin, int(bit)))
        elif arguments[0] == "--prefix":
            PREFIX = arguments[1]
        else:
            changed_sources = re.compile(arguments[1])
        arguments = arguments[2:]
    old_path, new_path, out_dir = arguments[:3]
    cells = read_liberty(arguments[3:])
    old = Design(old_path, cells)
    new = Design(new_path, cells, set(old.instances))

    # the same random values for every source that both netlists name
    generator = random.Random(12)
    seeds = {}

    def sources(key):
        if key not in seeds:
            value = 0
            for word in range(WORDS):
                # words of other densities reach terms that wide gates rarely see
                density = (0.5, 0.2, 0.8, 0.5)[word % 4]
                bits = sum(1 << bit for bit in range(BITS_PER_WORD) if generator.random() < density)
                value |= bits << (word * BITS_PER_WORD)
            seeds[key] = value
        return seeds[key]

    old_values = old.simulate(sources)
    new_values = new.simulate(sources)
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted(name for name in new.instances if name not in old.instances and new.is_state(name))
    missing = sorted(point for point in set(new_points) - set(old_points) if point[0] not in new_registers)
    if missing:
        raise SystemExit("eco_cone: %d endpoints of the new netlist are not in the old one, for example %s" % (len(missing), missing[:5]))
    changed = sorted(point for point, net in new_points.items()
                     if point[0] not in new_registers and new_values[net] != old_values[old_points[point]])
    print("registers added %d" % len(new_registers))
    if rectify_proved:
        sampled = set(changed)
        agreeing = sorted(point for point in new_points if point[0] not in new_registers and point not in sampled)
        refuted = prove_unchanged(new, old, agreeing, new_points, old_points)
        print("endpoints whose samples agree %d: not proved unchanged %d" % (len(agreeing), len(refuted)))
        first_sampled = set(sampled)
        changed = sorted(sampled | set(refuted))
        unchanged_report = [len(agreeing), len(refuted), 0, len(refuted)]
    else:
        unchanged_report = None
        refuted = []
        first_sampled = None
    points_at = defaultdict(list)
    for point, net in old_points.items():
        points_at[net].append(point)

    def distance(point):
        return ones(new_values[new_points[point]] ^ old_values[old_points[point]])

    # endpoints whose samples differ; those that only the proof of unchanged endpoints found take exact cones
    wrong = {point: distance(point) for point in changed if distance(point)}
    print("endpoints changed %d, differing samples %d" % (len(changed), sum(wrong.values())))

    # old nets by value: gate outputs and sources, without clocks and nearly constant nets
    def usable(value):
        count = ones(value)
        return MIN_ONES <= count <= BITS - MIN_ONES

    def indexable(net):
        if "clknet" in net or net.endswith("clk") or net.startswith("'"):
            return False
        return net in old.driver or old.ports.get(net) == "input"

    by_value = defaultdict(set)
    for net, value in old_values.items():
        if indexable(net) and usable(value):
            by_value[value].add(net)

    def reindex(earlier):
        for net, value in earlier.items():
            if not indexable(net):
                continue
            by_value[value].discard(net)
            if not by_value[value]:
                del by_value[value]
            if usable(old_values[net]):
                by_value[old_values[net]].add(net)

    def port_net(port):
        """The net behind an input port's own buffer, which the new gates read instead of the pin's net."""
        loads = old.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "=" and re.match(r"^(BUF|HB)", old.instances[loads[0][0]][0]):
            name = loads[0][0]
            outputs = [nets[0] for pin, nets in old.instances[name][1].items() if cells[old.instances[name][0]]["pins"][pin] == "output"]
            if len(outputs) == 1:
                return outputs[0]
        return port

    def match(net, avoid=()):
        """An old net with the new net's values, a source by its name first."""
        driver = new.driver.get(net)
        if driver is None and new.ports.get(net) == "input":
            return port_net(net)
        if driver is not None and new.is_state(driver[0]):
            name, pin, bit = driver
            if name not in old.instances:
                if not new.cells[new.instances[name][0]]["pins"].get("CLK"):
                    raise SystemExit("eco_cone: macro %s is new" % name)
                return None
            return old.instances[name][1][pin][bit]
        ranked = matches(net, avoid)
        return ranked[0] if ranked else None

    def matches(net, avoid=()):
        """Old nets with the new net's values, those driven by buffers last."""
        candidates = [other for other in by_value.get(new_values[net], ()) if other not in avoid]
        return sorted(candidates, key=lambda other: (BUFFER.match(old.instances[old.driver[other][0]][0]) is not None
                                                     if other in old.driver else False, other))

    # rectification: an old net takes the function of a new net, whose cone is copied down to nets that the old
    # netlist has; the moves that bring the most endpoints right come first
    added = []
    substitutions = []
    pinned = set()
    committed = {}

    # An exact cone's stop at an old net is checked again on fresh samples of the two cones alone, with densities
    # of ones down to 2% and up to 98%, which reach the rare terms of wide select logic.
    check_generator = random.Random(34)
    proof_cache = {}
    check_seeds = {}

    def check_source(key):
        if key[0] == "port" and key[1] in HELD_LOW:
            return 0
        if key not in check_seeds:
            value = 0
            for word, density in enumerate((0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.05)):
                bits = sum(1 << bit for bit in range(1024) if check_generator.random() < density)
                value |= bits << (word * 1024)
            check_seeds[key] = value
        return check_seeds[key]

    def confirmed(net, found):
        mask = (1 << 8192) - 1
        return (new.cone_value(net, check_source) & mask) == (old.cone_value(found, check_source) & mask)

    proofs = {"proved": 0, "refuted": 0}
    tables = {}

    def proved(net, found):
        if (net, found) not in proof_cache:
            proof_cache[(net, found)] = prove_equal(new, net, old, found, tables)
            proofs["proved" if proof_cache[(net, found)] else "refuted"] += 1
            if not proof_cache[(net, found)]:
                print("stop not proved: new net %s against old net %s" % (net, found))
        return proof_cache[(net, found)]

    flops = {}

    def new_flop(name, output):
        """The patch's flop for a register that the old netlist lacks; its inputs are connected at the end."""
        if name not in flops:
            master = new.instances[name][0]
            flop = {"master": master, "output": output, "inputs": {}, "value": None, "from": name,
                    "name": "%s_flop_%d" % (PREFIX, len(flops)), "register": name}
            flops[name] = flop
        return flops[name]

    def realize(net, avoid, plan):
        """Gates that make the new net's values from old nets outside avoid; returns a reference."""
        if net in plan["refs"]:
            return plan["refs"][net]
        value = new_values[net]
        strict = plan.get("exact", False)
        if not strict and value in committed:
            plan["refs"][net] = ("gate", committed[value])
            return plan["refs"][net]
        driver = new.driver.get(net)
        source = (driver is None and new.ports.get(net) == "input") or (driver is not None and new.is_state(driver[0]))
        if strict and not source:
            found = None
            if net not in tainted:
                for other in matches(net, avoid)[:PROOF_TRIES]:
                    if confirmed(net, other) and proved(net, other):
                        found = other
                        break
        else:
            found = match(net, avoid)
        if found is not None:
            plan["refs"][net] = ("old", found)
            plan["leaves"].add(found)
            return plan["refs"][net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            plan["refs"][net] = ("gate", new_flop(driver[0], driver[1]))
            return plan["refs"][net]
        if driver is None or new.is_state(driver[0]):
            raise SystemExit("eco_cone: new net %s has no old counterpart" % net)
        if plan.get("limit", 400) is not None and len(plan["gates"]) > plan.get("limit", 400):
            raise OverflowError
        master, pins = new.instances[driver[0]]
        info = cells[master]
        inputs = {}
        for pin, nets in sorted(pins.items()):
            if info["pins"][pin] == "input":
                inputs[pin] = realize(nets[0], avoid, plan)
        gate = {"master": master, "output": driver[1], "inputs": inputs, "value": value, "from": net}
        plan["gates"].append(gate)
        plan["refs"][net] = ("plan", gate)
        return plan["refs"][net]

    # With --rectify-proved the search looks first at the endpoints whose first samples differ, then at those that
    # the proof alone found: each set draws the candidate nets from its own cones.
    focus_order = [first_sampled, set(refuted)] if rectify_proved else [None]
    focus_index = 0
    new_fanout_points = defaultdict(int)

    def count_fanout(focus):
        new_fanout_points.clear()
        for point in wrong:
            if focus is None or point in focus:
                for net in new.cone([new_points[point]]):
                    new_fanout_points[net] += 1

    count_fanout(focus_order[0])
    old_fanin = old.cone(old_points[point] for point in set(wrong) | set(refuted))
    # a buffer tree takes its new value at its root
    repeater = re.compile(r"^(BUF|HB|INV)")
    # the fan-in of the exact endpoints is left as it is, so that their copies can stop early
    protected = old.cone(old_points[point] for point in exact if point in old_points)
    targets_all = sorted(net for net in old_fanin if net in old.driver and not old.is_source(net)
                         and "clknet" not in net and net not in old.ports and net not in protected
                         and not repeater.match(old.instances[old.driver[net][0]][0]))
    def words(value):
        return numpy.frombuffer(value.to_bytes(BITS // 8, "little"), dtype=numpy.uint64)

    # The differences of the endpoints that only the proof found are rare, so once the search has done with the
    # others the samples take counterexamples of them: a counterexample of one endpoint still alike goes into the
    # first sample bits of every source, and both netlists are simulated again, with the rectifications taken so
    # far, until all differ or the bits run out.
    def take_counterexamples():
        nonlocal old_values, new_values
        pending = list(refuted)
        patterns = 0
        while pending and patterns < PATTERN_BITS:
            batch = []
            for point in pending:
                if len(batch) >= PATTERN_BATCH or patterns + len(batch) >= PATTERN_BITS:
                    break
                pattern = counterexample(new, new_points[point], old, old_points[point])
                if pattern is not None and pattern not in batch:
                    batch.append(pattern)
            if not batch:
                break
            for pattern in batch:
                for key in list(seeds):
                    if key in pattern:
                        seeds[key] = (seeds[key] & ~(1 << patterns)) | (pattern[key] << patterns)
                patterns += 1
            old_values = old.simulate(sources)
            new_values = new.simulate(sources)
            pending = [point for point in pending if new_values[new_points[point]] == old_values[old_points[point]]]
            print("counterexamples in the samples %d: endpoints still alike on them %d" % (patterns, len(pending)))
        for substitution in substitutions:
            value = new_values[substitution["new"]] ^ (MASK if substitution["inverted"] else 0)
            old.resimulate(old_values, substitution["net"], value)
        by_value.clear()
        for net, value in old_values.items():
            if indexable(net) and usable(value):
                by_value[value].add(net)
        wrong.clear()
        for point in changed:
            gap = distance(point)
            if gap:
                wrong[point] = gap
        unchanged_report[2:] = [patterns, len(pending)]

    tainted = set()
    if exact_all and not rectify_proved:
        exact = set(wrong)
    while wrong and (rectify_proved or not exact_all):
        total = sum(wrong.values())
        focus = focus_order[focus_index]
        cone_now = new.cone(new_points[point] for point in wrong if focus is None or point in focus)
        unmatched = [net for net in cone_now if net in new.driver and not new.is_state(new.driver[net][0])
                     and new_values[net] not in committed and match(net) is None]
        # each unmatched new net against its nearest old nets, the nearest pairs first
        matrix = numpy.stack([words(old_values[net]) for net in targets_all])
        loads = numpy.array([len(old.loads[net]) for net in targets_all])
        pairs = []
        for net in unmatched:
            for inverted in (False, True):
                value = new_values[net] ^ (MASK if inverted else 0)
                gaps = numpy.bitwise_count(matrix ^ words(value)).sum(axis=1)
                gaps[gaps == 0] = BITS + 1
                nearest = numpy.lexsort((-loads, gaps))[:TRIED_TARGETS]
                pairs.append((int(gaps[nearest[0]]) / max(1, new_fanout_points[net]), -new_fanout_points[net], net, inverted,
                              [targets_all[index] for index in nearest]))
        pairs.sort()
        best = None
        for gap, points, net, inverted, ranked in pairs[:TRIED_NETS]:
            value = new_values[net] ^ (MASK if inverted else 0)
            for other in ranked:
                if old_values[other] == value:
                    continue
                reach = old.reach(other)
                plan = {"refs": {}, "leaves": set(), "gates": []}
                try:
                    top = realize(net, reach, plan)
                    if inverted:
                        gate = {"master": INVERTER, "output": "Y", "inputs": {"A": top}, "value": value, "from": net}
                        plan["gates"].append(gate)
                        top = ("plan", gate)
                    plan["top"] = top
                except OverflowError:
                    continue
                earlier = old.resimulate(old_values, other, value)
                if pinned & set(earlier):
                    for changed_net, previous in earlier.items():
                        old_values[changed_net] = previous
                    continue
                after = total
                for point in set(point for changed_net in earlier for point in points_at.get(changed_net, ())):
                    after += distance(point) - wrong.get(point, 0)
                for changed_net, previous in earlier.items():
                    old_values[changed_net] = previous
                score = (after, len(plan["gates"]))
                if after < total and (best is None or score < best[0]):
                    best = (score, net, other, plan, value)
        if best is None:
            focus_index += 1
            if focus_index >= len(focus_order):
                break
            if rectify_proved:
                take_counterexamples()
            count_fanout(focus_order[focus_index])
            continue
        score, net, other, plan, value = best
        points_before = len(wrong)
        earlier = old.resimulate(old_values, other, value)
        reindex(earlier)
        for point in set(point for changed_net in earlier for point in points_at.get(changed_net, ())):
            gap = distance(point)
            if gap:
                wrong[point] = gap
            else:
                wrong.pop(point, None)
        for gate in plan["gates"]:
            gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
            added.append(gate)
            committed[gate["value"]] = gate
        pinned.update(leaf for leaf in plan["leaves"] if leaf != other)
        substitutions.append({"net": other, "source": plan["top"], "new": net, "inverted": value != new_values[net]})
        print("rectify %s with %s (%d gates): differing samples %d, endpoints %d" %
              (other, net, len(plan["gates"]), sum(wrong.values()), len(wrong)))
        # a proved rectification is worth its proofs only where it brings whole endpoints right
        if rectify_proved and points_before - len(wrong) < RECTIFY_MIN_POINTS:
            # taken back: the samples keep its values, which only the weighing of later candidates reads
            substitutions.pop()
            focus_index += 1
            if focus_index >= len(focus_order):
                break
            take_counterexamples()
            count_fanout(focus_order[focus_index])

    # With --rectify-proved the rectifications that the samples chose stand only where SAT proves them. Their new
    # nets are copied again as exact cones that stop at no old net that any rectification reaches, and every
    # endpoint that a rectified net reaches, changed or not, must be proved equal to the new netlist's with the
    # rectified nets read from their new nets. An endpoint left unproved takes an exact cone of its own.
    rectify_report = None
    if rectify_proved:
        added.clear()
        committed.clear()
        flops.clear()
        touched_old = set()
        for substitution in substitutions:
            touched_old |= old.reach(substitution["net"]) | {substitution["net"]}
        shared = {"refs": {}, "leaves": set(), "gates": [], "limit": None, "exact": True}
        for substitution in substitutions:
            known = len(shared["gates"])
            top = realize(substitution["new"], touched_old, shared)
            if substitution["inverted"]:
                gate = {"master": INVERTER, "output": "Y", "inputs": {"A": top},
                        "value": new_values[substitution["new"]] ^ MASK, "from": substitution["new"]}
                shared["gates"].append(gate)
                top = ("plan", gate)
            substitution["source"] = top
            for gate in shared["gates"][known:]:
                gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
                added.append(gate)
        substituted = {substitution["net"]: (substitution["new"], substitution["inverted"]) for substitution in substitutions}
        reached = sorted(point for point, net in old_points.items() if net in touched_old)
        unmatched = [point for point in reached if point not in new_points]
        if unmatched:
            raise SystemExit("eco_cone: endpoints %s reached by a rectified net are not in the new netlist" % unmatched[:5])
        PROOF_STATE.update(new=new, old=old, substituted=substituted, tables={})
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(PROOF_WORKERS) as pool:
            verdicts = dict(pool.map(prove_point, [(point, new_points[point], old_points[point]) for point in reached],
                                     chunksize=8))
        unproved = sorted(point for point, verdict in verdicts.items() if not verdict)
        for point in unproved:
            print("rectification not proved at %s" % (point,))
        exact = set(unproved) | (set(changed) - set(reached))
        wrong = {}
        rectify_report = (len(reached), len(reached) - len(unproved), len(unproved),
                          len([point for point in reached if point in set(changed) and verdicts[point]]))
        print("rectified nets %d reach %d endpoints: proved %d, not proved %d; changed endpoints they bring right %d"
              % ((len(substitutions),) + rectify_report))

    # endpoints that no rectified net brings right take a copy of their own cone, entered ahead of the buffers
    # that feed them alone
    buffer_cell = re.compile(r"^(BUF|HB)")

    def head_pin(point):
        name, pin, bit = point
        net = pin if name == "port" else old.instances[name][1][pin][bit]
        load = None if name == "port" else point
        while True:
            driver = old.driver.get(net)
            if driver is None or len(old.loads[net]) != 1 or not buffer_cell.match(old.instances[driver[0]][0]):
                return load, net
            load = (driver[0], "A", 0)
            net = old.instances[driver[0]][1]["A"][0]

    # an endpoint's own gate may come right with one input moved onto a net that has, wherever that input
    # decides the gate's output, the value that the endpoint needs
    rewires = []
    for point in sorted(wrong if not rectify_proved else ()):
        if point not in wrong or point in exact:
            continue
        load, net = head_pin(point)
        if net in protected:
            continue
        driver = old.driver.get(net)
        if driver is None or old.is_state(driver[0]):
            continue
        position = old.position[driver[0]]
        name, inputs, outputs = old.gates[position]
        function = dict(outputs)[net]
        target = new_values[new_points[point]]
        arguments = [old_values[other] for other in inputs]
        cone_nets = sorted(new.cone([new_points[point]]))
        reach = old.reach(net) | {net}
        best = None
        for index in range(len(inputs)):
            low = function(arguments[:index] + [0] + arguments[index + 1:])
            high = function(arguments[:index] + [MASK] + arguments[index + 1:])
            if ((low ^ target) & (high ^ target)) != 0:
                continue
            need_high = (high ^ target ^ MASK) & (low ^ target)
            need_low = (low ^ target ^ MASK) & (high ^ target)
            present = arguments[index]
            combinable = not inputs[index].startswith(PREFIX)
            for candidate in cone_nets:
                value = new_values[candidate]
                for inverted in (False, True):
                    operand = value ^ (MASK if inverted else 0)
                    for combine in ("alone", "and", "or"):
                        if combine != "alone" and not combinable:
                            continue
                        flipped = {"alone": operand, "and": present & operand, "or": present | operand}[combine]
                        if (flipped & need_low) or ((flipped ^ MASK) & need_high):
                            continue
                        plan = {"refs": {}, "leaves": set(), "gates": [], "limit": 60}
                        try:
                            top = realize(candidate, reach, plan)
                        except OverflowError:
                            continue
                        if plan["leaves"] & reach:
                            continue
                        if inverted:
                            gate = {"master": INVERTER, "output": "Y", "inputs": {"A": top}, "value": operand, "from": candidate}
                            plan["gates"].append(gate)
                            top = ("plan", gate)
                        if combine != "alone":
                            gate = {"master": AND_GATE if combine == "and" else OR_GATE, "output": "Y",
                                    "inputs": {"A": ("old", inputs[index]), "B": top}, "value": flipped, "from": candidate}
                            plan["gates"].append(gate)
                            top = ("plan", gate)
                        cost = len(plan["gates"])
                        if best is None or cost < best[0]:
                            best = (cost, index, top, plan, flipped)
                        break
        if best is None:
            continue
        cost, index, top, plan, flipped = best
        # a moved input must not change a net that an earlier step's new cone reads, or that cone would take a
        # function, and a path, that its samples did not see
        earlier = old.resimulate(old_values, net, function(arguments[:index] + [flipped] + arguments[index + 1:]))
        for changed_net, previous in earlier.items():
            old_values[changed_net] = previous
        if pinned & set(earlier):
            continue
        for gate in plan["gates"]:
            gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
            added.append(gate)
            committed[gate["value"]] = gate
        pinned.update(plan["leaves"])
        pseudo = "%s_input_%d" % (PREFIX, len(rewires))
        pin_name = [pin for pin in old.instances[name][1] if cells[old.instances[name][0]]["pins"][pin] == "input"][index]
        rewires.append({"gate": name, "pin": pin_name, "source": top, "net": inputs[index]})
        inputs[index] = pseudo
        old_values[pseudo] = flipped
        old.fanout[pseudo].append(position)
        old.fanout[rewires[-1]["net"]].remove(position)
        arguments[index] = flipped
        earlier = old.resimulate(old_values, net, function(arguments))
        reindex(earlier)
        for other in set(other for changed_net in earlier for other in points_at.get(changed_net, ())):
            gap = distance(other)
            if gap:
                wrong[other] = gap
            else:
                wrong.pop(other, None)
        print("rewire %s/%s (%d gates): endpoints %d" % (name, pin_name, cost, len(wrong)))

    # An exact cone stops only at registers, macros, ports and old nets that no rectification or moved input
    # reaches, whose functions are those of release 1.1.
    # Nor does it stop at a new net that the registers read by the new logic reach, whose function may differ
    # from every old net's in cases that the samples miss.
    tainted = set()
    if changed_sources is not None:
        for name, (master, pins) in new.instances.items():
            if changed_sources.search(name) and new.is_state(name):
                for pin, nets in pins.items():
                    if cells[master]["pins"][pin] == "output":
                        for net in nets:
                            tainted |= new.reach(net)
        if not tainted:
            raise SystemExit("eco_cone: no register matches %s" % changed_sources.pattern)
    for name in new_registers if not exact_all else ():
        for pin, nets in new.instances[name][1].items():
            if cells[new.instances[name][0]]["pins"][pin] == "output":
                for net in nets:
                    tainted |= new.reach(net)
    touched_old = set()
    for substitution in substitutions:
        touched_old |= old.reach(substitution["net"]) | {substitution["net"]}
    for rewire in rewires:
        for output, function in old.gates[old.position[rewire["gate"]]][2]:
            touched_old |= old.reach(output) | {output}

    moves = []
    if not rectify_proved:
        shared = {"refs": {}, "leaves": set(), "gates": [], "limit": None, "exact": True}
    for point in sorted(exact):
        if point not in new_points:
            raise SystemExit("eco_cone: exact endpoint %s is not in the new netlist" % (point,))
        plan = shared if exact_all else {"refs": {}, "leaves": set(), "gates": [], "limit": None, "exact": True}
        known = len(plan["gates"])
        top = realize(new_points[point], touched_old, plan)
        for gate in plan["gates"][known:]:
            gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
            added.append(gate)
        load, old_net = head_pin(point)
        if load is None:
            raise SystemExit("eco_cone: output %s is driven by a gate of its own, which this script does not move" % point[1])
        moves.append({"point": point, "load": load, "source": top})
        wrong.pop(point, None)
    exact_moves = len(moves)
    print("exact cones of %d endpoints: gates added %d in all; stops proved %d, not proved %d"
          % (exact_moves, len(added), proofs["proved"], proofs["refuted"]))

    for point in sorted(wrong):
        plan = {"refs": {}, "leaves": set(), "gates": [], "limit": None}
        top = realize(new_points[point], set(), plan)
        for gate in plan["gates"]:
            gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
            added.append(gate)
            committed[gate["value"]] = gate
        load, old_net = head_pin(point)
        if load is None:
            raise SystemExit("eco_cone: output %s is driven by a gate of its own, which this script does not move" % point[1])
        moves.append({"point": point, "load": load, "source": top})
    print("copied cones of %d endpoints: gates added %d in all" % (len(moves), len(added)))

    # The new flops' data inputs take an exact copy of their cones. Each flop is clocked from the clock net of an
    # old register that its cone reads or that its output reaches.
    clocks = []
    for name in new_registers:
        if name not in flops:
            raise SystemExit("eco_cone: new register %s drives nothing that changed" % name)
        flop = flops[name]
        master, pins = new.instances[name]
        for pin, nets in sorted(pins.items()):
            direction = cells[master]["pins"][pin]
            if direction != "input" or "CLK" in pin.upper():
                continue
            plan = shared if exact_all else {"refs": {}, "leaves": set(), "gates": [], "limit": None, "exact": True}
            known = len(plan["gates"])
            flop["inputs"][pin] = realize(nets[0], touched_old, plan)
            for gate in plan["gates"][known:]:
                gate["name"] = "%s_gate_%d" % (PREFIX, len(added))
                added.append(gate)
        neighbours = [point[0] for net in new.cone([nets[0] for pin, nets in pins.items()
                                                     if cells[master]["pins"][pin] == "input" and "CLK" not in pin.upper()])
                      for point in [new.driver.get(net)] if point and point[0] in old.instances and new.is_state(point[0])
                      and cells[old.instances[point[0]][0]]["pins"].get("CLK")]
        if not neighbours:
            raise SystemExit("eco_cone: new register %s reads no old register to take a clock from" % name)
        clock_pin = [pin for pin in pins if "CLK" in pin.upper()][0]
        # the neighbour that shares the longest part of the register's hierarchical name
        neighbour = max(sorted(set(neighbours)), key=lambda other: len(os.path.commonprefix([other, name])))
        clocks.append((flop, clock_pin, neighbour))
        added.append(flop)
        print("new register %s as %s, clocked like %s" % (name, flop["name"], neighbour))
    write_outputs(out_dir, old, changed, added, substitutions, moves, rewires, exact_moves, proofs, clocks, rectify_report,
                  unchanged_report)


def write_outputs(out_dir, old, changed, added, substitutions, moves, rewires, exact_moves, proofs, clocks,
                  rectify_report=None, unchanged_report=None):
    # nets of the routed netlist are named by their driver pins or ports, which keep their names there
    found = {}

    def reference(net):
        if net not in found:
            driver = old.driver.get(net)
            if driver is None:
                found[net] = "eco_find {%s} port {%s}" % (net, net)
            else:
                name, pin, bit = driver
                width = old.width[(name, pin)]
                pin_name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - bit)
                found[net] = "eco_find {%s} pin {%s} {%s}" % (net, name, pin_name)
        return net

    def source(item):
        kind, value = item
        return ("gate {%s}" % value["name"]) if kind in ("plan", "gate") else ("net {%s}" % reference(value))

    lines = []
    for gate in added:
        lines.append("eco_gate {%s} %s %s" % (gate["name"], gate["master"], gate["output"]))
    for gate in added:
        for pin, item in sorted(gate["inputs"].items()):
            lines.append("eco_input {%s} %s %s" % (gate["name"], pin, source(item)))
    for substitution in substitutions:
        lines.append("eco_redrive {%s} %s" % (reference(substitution["net"]), source(substitution["source"])))
    for rewire in rewires:
        lines.append("eco_move {%s} {%s} %s" % (rewire["gate"], rewire["pin"], source(rewire["source"])))
    for move in moves:
        name, pin, bit = move["load"]
        width = old.width[(name, pin)]
        pin_name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - bit)
        lines.append("eco_move {%s} {%s} %s" % (name, pin_name, source(move["source"])))
    for flop, pin, neighbour in clocks:
        lines.append("eco_clock {%s} %s {%s}" % (flop["name"], pin, neighbour))
    lines.append("eco_sweep")
    with open(out_dir + "/eco_patch.tcl", "w") as handle:
        handle.write("# generated by flow/eco_cone.py\n")
        handle.write("\n".join(sorted(found.values())) + "\n")
        handle.write("\n".join(lines) + "\n")
    with open(out_dir + "/eco_patch.tsv", "w") as handle:
        handle.write("# generated by flow/eco_cone.py: endpoints whose next value differs between the netlists\n")
        for name, pin, bit in changed:
            handle.write("%s\t%s\t%d\n" % (name, pin, bit))
    masters = defaultdict(int)
    for gate in added:
        masters[gate["master"]] += 1
    with open(out_dir + "/eco_patch.rpt", "w") as handle:
        handle.write("endpoints changed %d\n" % len(changed))
        handle.write("nets rectified %d, gate inputs moved %d, endpoints given a copied cone %d (%d of them exact)\n"
                     % (len(substitutions), len(rewires), len(moves), exact_moves))
        for substitution in substitutions:
            kind, item = substitution["source"]
            handle.write("  %s from %s\n" % (substitution["net"], item["name"] if kind != "old" else item))
        if unchanged_report is not None:
            handle.write("endpoints whose samples agree %d: not proved unchanged by SAT %d (counted as changed); "
                         "counterexamples added to the samples %d, endpoints still alike on them %d\n"
                         % tuple(unchanged_report))
        if rectify_report is not None:
            handle.write("endpoints that rectified nets reach %d: proved equal by SAT %d, not proved %d (those take "
                         "exact cones); changed endpoints brought right %d\n" % rectify_report)
        handle.write("stops of exact cones proved equal by SAT %d, not proved and copied deeper %d\n"
                     % (proofs["proved"], proofs["refuted"]))
        handle.write("flops added %d\n" % len(clocks))
        for flop, pin, neighbour in clocks:
            handle.write("  %s for %s, clocked like %s\n" % (flop["name"], flop["register"], neighbour))
        handle.write("gates added %d\n" % len(added))
        for master, count in sorted(masters.items()):
            handle.write("  %s %d\n" % (master, count))


if __name__ == "__main__":
    main()
