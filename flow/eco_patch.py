#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py
# Spare-cell patch from a release netlist to a changed one
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import json
import math
import random
import re
import sys

# ============================================================================
# Liberty
# ============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = None
        self.latch = False
        self.clock_gate = None

    @property
    def is_box(self):
        """A macro or hardened block, whose outputs no function gives."""
        return not self.flop and not self.latch and self.clock_gate is None and bool(self.outputs) \
            and not any(pin in self.functions for pin in self.outputs)

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def groups(text, start, keyword):
    """(name, body) of each group KEYWORD (name) { ... } at the top level of text[start:]."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def top_level(body):
    """The body without its nested groups."""
    result, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        library = next(groups(text, 0, "library"))[1]
        widths = {}
        for name, body in groups(library, 0, "type"):
            low, high = sorted(int(attribute(body, key)) for key in ("bit_from", "bit_to"))
            widths[name] = (low, high)
        for name, body in groups(library, 0, "cell"):
            cell = Cell(name)
            own = top_level(body)
            if attribute(own, "clock_gating_integrated_cell"):
                cell.clock_gate = {}
            # pins of the cell itself, not those of a test_cell
            depth, index, spans = 0, 0, []
            for match in re.finditer(r"[{}]|\b(pin|bus|test_cell|ff|latch)\s*\(", body):
                if match.group(0) == "{":
                    depth += 1
                elif match.group(0) == "}":
                    depth -= 1
                elif depth == 0:
                    spans.append(match.start())
            for start in spans:
                kind_match = re.match(r"(\w+)", body[start:])
                kind = kind_match.group(1)
                header = re.match(r"\w+\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", body[start:])
                depth, index = 1, start + header.end()
                while depth:
                    depth += body[index] == "{"
                    depth -= body[index] == "}"
                    index += 1
                inner = body[start + header.end():index - 1]
                names = [part.strip() for part in header.group(1).split(",")]
                inner_top = top_level(inner)
                if kind == "pin":
                    pin = names[0]
                    direction = attribute(inner_top, "direction")
                    if direction in ("input", "output", "inout"):
                        cell.directions[pin] = direction
                    function = attribute(inner_top, "function")
                    if function:
                        cell.functions[pin] = function
                    if attribute(inner_top, "clock") == "true" or attribute(inner_top, "clock_gate_clock_pin") == "true":
                        cell.clock_pins.add(pin)
                    if cell.clock_gate is not None:
                        if attribute(inner_top, "clock_gate_enable_pin") == "true":
                            cell.clock_gate.setdefault("enable", []).append(pin)
                        if attribute(inner_top, "clock_gate_test_pin") == "true":
                            cell.clock_gate.setdefault("enable", []).append(pin)
                        if attribute(inner_top, "clock_gate_clock_pin") == "true":
                            cell.clock_gate["clock"] = pin
                        if attribute(inner_top, "clock_gate_out_pin") == "true":
                            cell.clock_gate["output"] = pin
                elif kind == "bus":
                    direction = attribute(inner_top, "direction")
                    low, high = widths.get(attribute(inner_top, "bus_type"), (0, -1))
                    if direction in ("input", "output", "inout"):
                        for bit in range(low, high + 1):
                            cell.directions[f"{names[0]}[{bit}]"] = direction
                    if attribute(inner_top, "clock") == "true":
                        cell.clock_pins.update(f"{names[0]}[{bit}]" for bit in range(low, high + 1))
                elif kind == "ff":
                    cell.flop = {
                        "state": names,
                        "next_state": attribute(inner_top, "next_state"),
                        "clocked_on": attribute(inner_top, "clocked_on"),
                        "clear": attribute(inner_top, "clear"),
                        "preset": attribute(inner_top, "preset"),
                    }
                elif kind == "latch":
                    cell.latch = True
            cells[name] = cell
    return cells


# ============================================================================
# Boolean functions of the cells
# ============================================================================


def compile_function(text):
    """Python source for a Liberty function over the dict p of pin words and the mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return expression()


# ============================================================================
# Verilog netlists
# ============================================================================


def plain(name):
    """A name as the netlists and the database share it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def database_name(name):
    """The database's spelling of a plain name of an instance or an inner net."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}  # name: (cell, {pin: net})
        self.inputs, self.outputs = [], []
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", text)
        ranges = {}
        for statement in statements:
            statement = " ".join(statement.split())
            head = statement.split(" ", 1)[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
                names = [plain(one) for one in re.findall(r"\\\S+|[^\s,]+", match.group(4))]
                bits = []
                for name in names:
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        ranges[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits.append(name)
                if head == "input":
                    self.inputs += bits
                elif head == "output":
                    self.outputs += bits
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.instances[f"assign {plain(left)}"] = ("assign", {"A": self.net_of(right), "X": self.net_of(left)})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement)
            if not match:
                continue
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.net_of(bit)
                elif net:
                    pins[pin] = self.net_of(net)
            self.instances[name] = (cell, pins)

    @staticmethod
    def net_of(text):
        text = text.strip()
        if text in ("1'b0", "1'h0", "0"):
            return "1'b0"
        if text in ("1'b1", "1'h1", "1"):
            return "1'b1"
        return plain(text)

    def index(self):
        self.driver, self.loads = {}, collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, name, pin):
        cell = self.instances[name][0]
        if cell == "assign":
            return "output" if pin == "X" else "input"
        known = self.cells.get(cell)
        if known is None:
            return "input"
        return known.directions.get(pin, "input")

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def connect(self, name, pin, net):
        pins = self.instances[name][1]
        if net:
            pins[pin] = net
        else:
            pins.pop(pin, None)


# ============================================================================
# Random simulation
# ============================================================================

# Random vectors per net. A match on a care mask is trusted only over
# MINIMUM_CARE vectors or more: with 1,024 vectors an AND of a six-bit
# address decode and three strobes left two vectors of care, and an event
# port matched them by chance.
WIDTH = 16384
MASK = (1 << WIDTH) - 1
MINIMUM_CARE = 64


def biased_word(generator):
    """Half the vectors with each bit 1 at even odds, a quarter at 1 in 8 and a quarter at 7 in 8. A wide OR
    or AND of state bits is then constant only at even odds, so that a release net that equals a wanted one
    only through such a term is not taken for it: at even odds alone, a net with the core reset ANDed with
    an OR of some 40 dispatcher and rotation-controller bits matched the reset on every vector."""
    half, quarter = WIDTH // 2, WIDTH // 4
    even = generator.getrandbits(half)
    draws = [generator.getrandbits(quarter) for _ in range(6)]
    sparse = draws[0] & draws[1] & draws[2]
    dense = draws[3] | draws[4] | draws[5]
    return even | (sparse << half) | (dense << (half + quarter))


class Simulation:
    """Words of random values on every net, from shared words of the state."""

    def __init__(self, design, state, held, compiled):
        self.design, self.state, self.held, self.compiled = design, state, held, compiled
        self.words = {}
        self.run()

    def source_word(self, key):
        if key not in self.state:
            self.state[key] = biased_word(self.state["_random"])
        return self.state[key]

    def run(self):
        design, words = self.design, {"1'b0": 0, "1'b1": MASK}
        for port in design.inputs:
            words[port] = self.held[port] if port in self.held else self.source_word(("port", port))
        pending = []
        for name, (cell_name, pins) in design.instances.items():
            cell = design.cell(name) if cell_name != "assign" else None
            if cell_name == "assign":
                continue
            if cell is None or cell.flop or cell.latch or cell.clock_gate is not None or cell.is_box:
                for pin, net in pins.items():
                    if design.direction(name, pin) != "output":
                        continue
                    if cell is not None and cell.flop:
                        state = self.source_word(("register", self.register_key(name)))
                        function = cell.functions.get(pin, "")
                        words[net] = state ^ MASK if function == cell.flop["state"][-1] else state
                    else:
                        words[net] = self.source_word(("pin", name, pin))
                continue
            if not cell.outputs:
                continue
            if all(cell.functions.get(pin) in ("0", "1") for pin in cell.outputs):
                for pin in cell.outputs:
                    if pin in pins:
                        words[pins[pin]] = MASK if cell.functions[pin] == "1" else 0
                continue
        for name, (cell_name, pins) in design.instances.items():
            cell = design.cell(name) if cell_name != "assign" else None
            if cell_name == "assign" or (cell is not None and cell.outputs and not (cell.flop or cell.latch or cell.is_box)
                                         and cell.clock_gate is None
                                         and not all(cell.functions.get(pin) in ("0", "1") for pin in cell.outputs)):
                pending.append(name)
        # gates in order of their inputs
        waiting = collections.defaultdict(list)
        count = {}
        ready = collections.deque()
        for name in pending:
            cell_name, pins = design.instances[name]
            inputs = [net for pin, net in pins.items() if design.direction(name, pin) != "output"]
            missing = {net for net in inputs if net not in words and net in design.driver}
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.popleft()
            for net in self.evaluate(name, words):
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        stuck = [name for name, left in count.items() if left > 0]
        if stuck:
            raise SystemExit(f"eco_patch: a loop of logic through {stuck[0]} and {len(stuck) - 1} more gates")
        self.words = words

    def evaluate(self, name, words):
        design = self.design
        cell_name, pins = design.instances[name]
        if cell_name == "assign":
            words[pins["X"]] = self.word(pins["A"], words)
            return [pins["X"]]
        cell = design.cell(name)
        values = {pin: self.word(pins.get(pin), words) for pin in cell.inputs}
        done = []
        for pin in cell.outputs:
            if pin in pins and pin in cell.functions:
                words[pins[pin]] = eval(self.compiled[cell.name, pin], {"p": values, "M": MASK})
                done.append(pins[pin])
        return done

    def word(self, net, words=None):
        words = self.words if words is None else words
        if net is None:
            return 0
        if net not in words:
            words[net] = self.source_word(("open", net))
        return words[net]

    def register_key(self, name):
        return self.state["_keys"].get((id(self.design), name), name)


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


# ============================================================================
# Clocks, enables and ends
# ============================================================================


def clock_trace(design, sim, net):
    """(root, inverted, enable word) of a clock net, through buffers, inverters and clock gates."""
    enable, inverted = MASK, False
    for _ in range(200):
        if net in ("1'b0", "1'b1"):
            return ("constant " + net[-1], inverted, enable)
        driver = design.driver.get(net)
        if driver is None:
            return ("none", inverted, enable)
        name, pin = driver
        if name == "port":
            return (pin, inverted, enable)
        cell = design.cell(name)
        if cell is not None and cell.functions.get(pin) in ("0", "1"):
            return ("constant " + cell.functions[pin], inverted, enable)
        pins = design.instances[name][1]
        if cell is not None and cell.clock_gate is not None:
            word = 0
            for enable_pin in cell.clock_gate.get("enable", []):
                word |= sim.word(pins.get(enable_pin))
            enable &= word
            net = pins.get(cell.clock_gate["clock"])
            continue
        if cell is not None and not cell.flop and len(cell.inputs) == 1 and pin in cell.functions:
            function = cell.functions[pin].replace(" ", "")
            inverted ^= function.startswith("!") or function.endswith("'")
            net = pins.get(cell.inputs[0])
            continue
        return (f"{name}/{pin}", inverted, enable)
    return ("loop", inverted, enable)


def register_end(design, sim, name):
    """(next state word with the clock's enable, clear word, preset word, clock root)."""
    cell = design.cell(name)
    pins = design.instances[name][1]
    values = {pin: sim.word(pins.get(pin)) for pin in cell.inputs}
    flop = cell.flop
    state = sim.source_word(("register", sim.register_key(name)))
    following = eval(compile_function(flop["next_state"]), {"p": values, "M": MASK})
    root, inverted, enable = clock_trace(design, sim, pins.get(flop["clocked_on"].strip("!' ")))
    clear = eval(compile_function(flop["clear"]), {"p": values, "M": MASK}) if flop["clear"] else 0
    preset = eval(compile_function(flop["preset"]), {"p": values, "M": MASK}) if flop["preset"] else 0
    return {
        "next": (following & enable) | (state & (enable ^ MASK)),
        "data": following,
        "enable": enable,
        "clear": clear,
        "preset": preset,
        "clock": (root, inverted),
    }


def registers(design):
    return {name for name, (cell, _) in design.instances.items() if design.cell(name) is not None and design.cell(name).flop}


# ============================================================================
# Layout places
# ============================================================================


DEF_UNITS = [1000]


def read_places(path):
    places = {}
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units:
        DEF_UNITS[0] = int(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[plain(name)] = (int(x), int(y))
    return places


def centre(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ============================================================================
# Patch
# ============================================================================


class Patch:
    def __init__(self, release, new, places, spares, held, reset_points, ignored, avoided=(), max_fanout=None):
        self.release, self.new, self.places, self.held = release, new, places, held
        self.ignored_ports = ignored
        self.spares, self.reset_points = spares, reset_points
        self.avoided = set(avoided)
        self.max_fanout = max_fanout
        self.edits, self.nets, self.used, self.notes = [], [], {}, []
        self.release_memo, self.new_memo = {}, {}
        self.compiled = {(cell.name, pin): compile(compile_function(text), "<function>", "eval")
                         for cell in release.cells.values() for pin, text in cell.functions.items()
                         if cell.flop is None and text not in ("IQ", "IQN")}
        self.state = {"_random": random.Random(1), "_keys": {}}
        masters = {cell["master"] for cluster in spares["clusters"] for cell in cluster["cells"]}
        self.inverter = next((master for master in sorted(masters)
                              if release.cells.get(master) and re.sub(r"[ ()]", "", release.cells[master].functions.get("Y", "")) == "!A"), None)

    def ignored(self, port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in self.ignored_ports)

    # ------------------------------------------------------------------
    # Shared state words
    # ------------------------------------------------------------------

    def pair_registers(self):
        old = {register_base(name): name for name in registers(self.release) if not name.startswith("spare_")}
        new = {register_base(name): name for name in registers(self.new)}
        self.pairs = {new[base]: old[base] for base in new.keys() & old.keys()}
        only_new = sorted(new[base] for base in new.keys() - old.keys())
        only_old = sorted(old[base] for base in old.keys() - new.keys())

        # A register of the changed module that took another name pairs with
        # the one of the release that is gone from the same module
        def module(name):
            return name.rsplit(".", 1)[0] if "." in name else ""

        for name in list(only_new):
            partners = [one for one in only_old if module(one) == module(name)]
            if len(partners) == 1 and len([one for one in only_new if module(one) == module(name)]) == 1:
                self.pairs[name] = partners[0]
                only_new.remove(name)
                only_old.remove(partners[0])
                self.notes.append(f"register {name} takes the place of {partners[0]}")
        self.only_new, self.only_old = only_new, only_old
        keys = self.state["_keys"]
        for new_name, old_name in self.pairs.items():
            keys[id(self.new), new_name] = register_base(new_name)
            keys[id(self.release), old_name] = register_base(new_name)
        for name in registers(self.release):
            keys.setdefault((id(self.release), name), "release " + name)
        for name in registers(self.new):
            keys.setdefault((id(self.new), name), register_base(name))

    def simulate(self, design):
        held = {}
        for port, value in self.held.items():
            if port in design.inputs:
                held[port] = MASK if value else 0
        return Simulation(design, self.state, held, self.compiled)

    # ------------------------------------------------------------------
    # Ends that differ
    # ------------------------------------------------------------------

    def compare(self, release_sim, new_sim):
        """The ends of the changed netlist whose function the release does not have."""
        differ = []
        for new_name, old_name in sorted(self.pairs.items()):
            new_end = register_end(self.new, new_sim, new_name)
            old_end = register_end(self.release, release_sim, old_name)
            if any(new_end[key] != old_end[key] for key in ("next", "clear", "preset", "clock")):
                differ.append(("register", new_name, old_name, new_end, old_end))
        for new_name in self.only_new:
            differ.append(("register", new_name, None, register_end(self.new, new_sim, new_name), None))
        for port in self.new.outputs:
            if port in self.release.outputs and not self.ignored(port) and new_sim.word(port) != release_sim.word(port):
                differ.append(("output", port, port, None, None))
        for name, (cell_name, pins) in self.new.instances.items():
            cell = self.new.cell(name)
            if cell is None or cell.functions or cell.flop or cell_name == "assign" or name not in self.release.instances:
                continue
            old_pins = self.release.instances[name][1]
            for pin, net in pins.items():
                if self.new.direction(name, pin) == "output" or pin not in old_pins:
                    continue
                if pin in cell.clock_pins:
                    if clock_trace(self.new, new_sim, net)[:2] != clock_trace(self.release, release_sim, old_pins[pin])[:2]:
                        differ.append(("pin", f"{name}/{pin}", f"{name}/{pin}", None, None))
                elif new_sim.word(net) != release_sim.word(old_pins[pin]):
                    differ.append(("pin", f"{name}/{pin}", f"{name}/{pin}", None, None))
        return differ

    # ------------------------------------------------------------------
    # Tie moves
    # ------------------------------------------------------------------

    def move_ties(self):
        """A named net that the changed netlist drives from another tie of the same kept module."""
        for net, (name, pin) in sorted(self.new.driver.items()):
            generated = [one for one in (net, name) if re.fullmatch(r"_\d+_", one.rsplit(".", 1)[-1])]
            if name == "port" or generated:
                continue
            cell = self.new.cell(name)
            if cell is None or not cell.functions.get(pin) in ("0", "1"):
                continue
            old = self.release.driver.get(net)
            if old is None or old[0] == name or name not in self.release.instances:
                continue
            if self.release.instances[name][0] != self.new.instances[name][0]:
                continue
            self.connect(old[0], old[1], None)
            self.connect(name, pin, net)
            self.notes.append(f"net {net} moves from {old[0]}/{old[1]} to {name}/{pin}")

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    def connect(self, name, pin, net):
        self.edits.append((name, pin, net))
        self.release.connect(name, pin, net)
        self.release.index()

    def new_net(self):
        name = f"eco_net{len(self.nets)}"
        self.nets.append(name)
        return name

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------

    def free_spare(self, master, near, clock=None, sim=None):
        best = None
        for cluster in self.spares["clusters"]:
            if clock is not None and cluster["clock"] != clock:
                continue
            for cell in cluster["cells"]:
                name = cell["name"]
                kind = self.release.cells.get(cell["master"])
                if name in self.used or name in self.avoided or name not in self.release.instances:
                    continue
                if (master is None and not (kind and kind.flop)) or (master is not None and cell["master"] != master):
                    continue
                if clock is not None and master is None:
                    pins = self.release.instances[name][1]
                    root = clock_trace(self.release, sim, pins.get("CLK"))[0]
                    if root != clock:
                        continue
                place = self.places.get(name)
                if place is None:
                    continue
                gap = distance(place, near) if near else 0
                if best is None or gap < best[0]:
                    best = (gap, name, cluster)
        if best is None:
            what = f"flop on {clock}" if clock else master
            raise SystemExit(f"eco_patch: no free spare {what} is left")
        self.used[best[1]] = (master, best[2]["name"], best[0])
        if master is None and self.release.instances[best[1]][1].get("CLK") is None:
            raise SystemExit(f"eco_patch: spare flop {best[1]} has no clock")
        return best[1], best[2]

    def tie_high(self, cluster):
        return f"spare_{cluster['name']}_high"

    # ------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------

    def index_release(self, sim):
        """Release nets by word, those of plain drivers first."""
        self.by_word = collections.defaultdict(list)
        self.words = {}
        for net, (name, pin) in self.release.driver.items():
            if net.startswith("spare_") or net.startswith("eco_net"):
                continue
            word = sim.words.get(net)
            if word is None or word in (0, MASK):
                continue
            if name != "port":
                cell = self.release.cell(name)
                if cell is not None and cell.clock_gate is not None:
                    continue
                if name.startswith("spare_"):
                    continue
            self.by_word[word].append(net)
            self.words[net] = word

    def driver_place(self, net):
        driver = self.release.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.places.get(driver[0])

    def has_room(self, net):
        """Whether a cell that drives the net can take one more load under the fanout limit."""
        if self.max_fanout is None or self.release.driver.get(net, ("port",))[0] == "port":
            return True
        return len(self.release.loads.get(net, [])) < self.max_fanout

    # ------------------------------------------------------------------
    # Supports
    # ------------------------------------------------------------------

    def support(self, design, net, memo):
        """The registers, ports and box pins that a net depends on, by the keys that the simulation shares
        between the designs; held inputs are constants and are left out."""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = design.driver.get(net)
        if net in ("1'b0", "1'b1"):
            result = frozenset()
        elif driver is None:
            result = frozenset([("open", net)])
        elif driver[0] == "port":
            result = frozenset() if net in self.held else frozenset([("port", net)])
        elif design.instances[driver[0]][0] == "assign":
            result = self.support(design, design.instances[driver[0]][1]["A"], memo)
        else:
            name, pin = driver
            cell = design.cell(name)
            if cell is not None and cell.flop:
                result = frozenset([("register", self.state["_keys"].get((id(design), name), name))])
            elif cell is None or cell.latch or cell.is_box or cell.clock_gate is not None or not cell.functions.get(pin):
                result = frozenset([("pin", name, pin)])
            else:
                pins = design.instances[name][1]
                result = frozenset().union(*[self.support(design, pins.get(one), memo) for one in cell.inputs
                                             if pins.get(one) is not None])
        memo[net] = result
        return result

    def within(self, net, support):
        """Whether a release net depends on nothing outside the support of the wanted function. Random
        vectors miss rare terms: a release net of the core reset ANDed with a term of some 40 dispatcher and
        rotation-controller bits, which is 1 on all but about one in 3,000 vectors, matched the reset on every
        vector, so a net that reads anything the wanted function does not is never taken for it."""
        if support is None:
            return True
        return self.support(self.release, net, self.release_memo) <= support

    def new_support(self, net):
        return self.support(self.new, net, self.new_memo)

    def release_net(self, word, near, support=None):
        """The release net that carries this word, from a plain driver and nearest first."""
        choices = [net for net in self.by_word.get(word, []) if self.has_room(net) and self.within(net, support)]
        return min(choices, key=lambda net: self.rank(net, near)) if choices else None

    def masked_net(self, word, care, near, support=None):
        """A release net equal to the word where care is set, or its complement: (net, inverted)."""
        if bin(care).count("1") < MINIMUM_CARE:
            return None, False
        best = None
        for inverted in (False, True):
            target = (word ^ MASK if inverted else word) & care
            for net, other in self.words.items():
                if other & care == target and self.has_room(net) and self.within(net, support):
                    rank = (inverted, self.rank(net, near))
                    if best is None or rank < best[0]:
                        best = (rank, net, inverted)
            if best is not None:
                return best[1], best[2]
        return None, False

    def rank(self, net, near):
        """Input ports last, since a port keeps its one input buffer, then buffers and delay cells, then by
        distance."""
        name = self.release.driver[net][0]
        cell = self.release.cell(name) if name != "port" else None
        buffer = cell is not None and not cell.flop and len(cell.inputs) == 1
        place = self.driver_place(net)
        return (name == "port", buffer, distance(place, near) if place and near else 0, net)

    def gate(self, master, inputs, near):
        """A spare gate of this master on these release nets, and the new net that it drives."""
        places = [self.driver_place(one) for one in inputs.values() if one not in ("1'b0", "1'b1")]
        spare, cluster = self.free_spare(master, centre(places + [near]) or near, clock=self.gate_clock)
        output = self.new_net()
        self.connect(spare, self.release.cells[master].outputs[0], output)
        for pin, source in inputs.items():
            if source == "1'b0":
                continue
            if source == "1'b1":
                source = self.tie_high(cluster)
            self.connect(spare, pin, source)
        return spare, cluster, output

    def realize(self, net, new_sim, near, gates, care=MASK):
        """A release net that carries the changed netlist's net where care is set, with spare gates where none does."""
        if net in ("1'b0", "1'b1"):
            return net
        word = new_sim.word(net)
        if word & care == 0:
            return "1'b0"
        if word & care == care:
            return "1'b1"
        if net in self.relocated_nets:
            return self.relocated_nets[net]
        if (net, care) in gates:
            return gates[net, care]
        support = self.new_support(net)
        found = self.release_net(word, near, support)
        if found:
            return found
        found, inverted = self.masked_net(word, care, near, support)
        if found and not inverted:
            return found
        name, pin = self.new.driver[net]
        if name == "port":
            raise SystemExit(f"eco_patch: input {net} of the changed netlist is not in the release")
        cell = self.new.cell(name)
        pins = self.new.instances[name][1]
        if cell is None or cell.flop or cell.clock_gate is not None:
            raise SystemExit(f"eco_patch: {name} ({self.new.instances[name][0]}) drives {net}, which no release net carries")
        if found and inverted:
            spare, cluster, output = self.gate(self.inverter, {"A": found}, near)
            self.gates.append((spare, self.inverter, cluster["name"], f"cone of {self.ending}"))
            gates[net, care] = output
            return output
        if len(cell.inputs) == 1 and cell.functions.get(pin, "").strip() == "A":
            return self.realize(pins["A"], new_sim, near, gates, care)

        # Each input matters where flipping it flips the output
        values = {one: new_sim.word(pins.get(one)) for one in cell.inputs}
        code = self.compiled[cell.name, pin]
        inputs = {}
        for one in cell.inputs:
            low = eval(code, {"p": dict(values, **{one: 0}), "M": MASK})
            high = eval(code, {"p": dict(values, **{one: MASK}), "M": MASK})
            inputs[one] = self.realize(pins.get(one), new_sim, near, gates, care & (low ^ high))
        spare, cluster, output = self.gate(cell.name, inputs, near)
        gates[net, care] = output
        self.gates.append((spare, cell.name, cluster["name"], f"cone of {self.ending}"))
        return output

    # ------------------------------------------------------------------
    # Loads of a register that moves to a spare flop
    # ------------------------------------------------------------------

    def scan_only(self, net, seen=None):
        """Whether the net reaches only scan inputs, through buffers."""
        seen = seen or set()
        if net in seen:
            return True
        seen.add(net)
        for name, pin in self.release.loads.get(net, []):
            cell = self.release.cell(name)
            if cell is None:
                return False
            if cell.flop and pin == "SCD":
                continue
            if not cell.flop and len(cell.inputs) == 1 and cell.outputs:
                output = self.release.instances[name][1].get(cell.outputs[0])
                if output is None or self.scan_only(output, seen):
                    continue
            return False
        return True

    def functional_loads(self, net):
        loads = []
        for name, pin in self.release.loads.get(net, []):
            cell = self.release.cell(name)
            if cell is not None and cell.flop and pin == "SCD":
                continue
            if cell is not None and not cell.flop and len(cell.inputs) == 1 and cell.outputs:
                output = self.release.instances[name][1].get(cell.outputs[0])
                if output is not None and self.scan_only(output):
                    continue
            if cell is not None and cell.functions == {} and not cell.flop and cell.clock_gate is None and cell.directions.keys() == {pin}:
                continue  # antenna diode
            loads.append((name, pin))
        return loads

    # ------------------------------------------------------------------
    # The whole patch
    # ------------------------------------------------------------------

    def build(self):
        self.pair_registers()
        self.move_ties()
        self.gates, self.flops, self.relocated_nets, self.ending = [], [], {}, ""
        self.gate_clock = None

        new_sim = self.simulate(self.new)
        release_sim = self.simulate(self.release)
        differ = self.compare(release_sim, new_sim)
        self.changed = [(kind, name, old) for kind, name, old, _, _ in differ]

        # Registers whose clock or enable changed take a spare flop
        moving, in_place, other = [], [], []
        for kind, name, old, new_end, old_end in differ:
            if kind != "register":
                other.append((kind, name, old))
            elif old is None or new_end["clock"] != old_end["clock"] or new_end["enable"] != old_end["enable"]:
                moving.append((name, old, new_end))
            else:
                in_place.append((name, old, new_end))

        # New registers take their spares in the order of the release
        # registers around them, most first, so that one that drives another
        # can aim at the spare already taken for it
        self.assigned = {}
        moving.sort(key=lambda item: 0 if item[1] else -len(self.aim(item[0])[1]))
        keys = self.state["_keys"]
        for name, old, new_end in moving:
            root, inverted = new_end["clock"]
            if inverted:
                raise SystemExit(f"eco_patch: {name} takes a falling edge, which no spare flop has")
            old_place = self.places.get(old) if old else None
            loads = self.functional_loads(self.release.instances[old][1]["Q"]) if old else []
            near = old_place or centre([self.places.get(load) for load, _ in loads])
            if old is None:
                near, aimed = self.aim(name)
                self.notes.append(f"{name} is new and aims at ({near[0] / DEF_UNITS[0]:.0f}, {near[1] / DEF_UNITS[0]:.0f}) um, the centre of "
                                  f"{len(aimed)} registers of its data cone and loads: {', '.join(aimed[:6])}"
                                  + (" and more" if len(aimed) > 6 else ""))
            spare, cluster = self.free_spare(None, near, clock=root, sim=release_sim)
            self.assigned[name] = spare
            spare_q = self.release.instances[spare][1]["Q"]
            for load, pin in loads:
                self.connect(load, pin, spare_q)
            keys[id(self.release), spare] = keys[id(self.new), name]
            if old:
                keys[id(self.release), old] = "retired " + old
            self.relocated_nets[self.new.instances[name][1]["Q"]] = spare_q
            self.flops.append((spare, name, old, cluster["name"], len(loads)))

        release_sim = self.simulate(self.release)
        self.index_release(release_sim)
        self.release_sim = release_sim
        self.release_memo, self.new_memo = {}, {}
        new_sim = self.simulate(self.new)

        # Data of the changed registers
        for name, old, new_end in in_place:
            self.rewire_register(name, old, new_sim)
        for spare, name, old, cluster, _ in self.flops:
            self.rewire_register(name, spare, new_sim, spare=True)
        for kind, name, old in other:
            if kind == "output":
                raise SystemExit(f"eco_patch: output {name} changes its function, which this stage leaves to a new layout")
            instance, pin = old.rsplit("/", 1)
            self.ending = old
            self.gate_clock = None
            net = self.new.instances[instance][1][pin]
            near = self.places.get(instance)
            self.connect(instance, pin, self.realize(net, new_sim, near, {}))

        return self.check()

    def aim(self, name):
        """The centre of the release registers that a new register's data cone starts from and its output
        reaches, through logic of the changed netlist: (point, names)."""
        def paired(other):
            if other in self.assigned:
                return self.assigned[other]
            if other == name or other not in self.pairs:
                return None
            return self.pairs[other] if self.places.get(self.pairs[other]) else None

        found = []
        pins = self.new.instances[name][1]
        cell = self.new.cell(name)
        data = pins[cell.flop["next_state"].strip()] if cell.flop["next_state"].strip() in pins else pins.get("D")
        for start, forward in ((data, False), (pins.get("Q"), True)):
            seen, pending = set(), [start]
            while pending:
                net = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                ends = self.new.loads.get(net, []) if forward else [self.new.driver.get(net, ("port", net))]
                for other, pin in ends:
                    if other == "port" or self.new.instances[other][0] == "assign" and not forward:
                        if other != "port":
                            pending.append(self.new.instances[other][1]["A"])
                        continue
                    kind = self.new.cell(other) if self.new.instances[other][0] != "assign" else None
                    if kind is not None and (kind.flop or kind.is_box or kind.clock_gate is not None):
                        release_name = paired(other)
                        if release_name:
                            found.append(release_name)
                        continue
                    if forward:
                        pending += [net for pin_name, net in self.new.instances[other][1].items()
                                    if self.new.direction(other, pin_name) == "output"]
                    else:
                        pending += [net for pin_name, net in self.new.instances[other][1].items()
                                    if self.new.direction(other, pin_name) != "output"]
        found = sorted(set(found))
        point = centre([self.places[one] for one in found])
        if point is None:
            raise SystemExit(f"eco_patch: new register {name} reaches no placed release register to aim at")
        return point, found

    def rewire_register(self, name, target, new_sim, spare=False):
        self.ending = name

        # Gates come from clusters of the register's own clock
        clock_pin = self.release.instances[target][1].get("CLK")
        self.gate_clock = clock_trace(self.release, self.release_sim, clock_pin)[0] if clock_pin else None
        pins = self.new.instances[name][1]
        cell = self.new.cell(name)
        near = self.places.get(target)
        gates = {}
        data = pins[cell.flop["next_state"].strip()] if cell.flop["next_state"].strip() in pins else pins.get("D")
        _, _, enable = clock_trace(self.new, new_sim, pins.get(cell.flop["clocked_on"].strip("!' ")))
        if spare and enable != MASK:
            raise SystemExit(f"eco_patch: {name} is behind a clock gate in the changed netlist; synthesize it with its enable")
        source = self.enable_multiplexer(name, target, data, new_sim, near) if spare else \
            self.one_gate(self.release.instances[target][1].get("D"), new_sim.word(data), near, name,
                          self.new_support(data))
        if source is None:
            source = self.realize(data, new_sim, near, gates)
        if source == "1'b1":
            cluster = next(c for c in self.spares["clusters"] if any(one["name"] == target for one in c["cells"]))
            source = self.tie_high(cluster)
        if source == "1'b0" and spare:
            source = None
        if source is not None and self.release.instances[target][1].get("D") != source:
            if source == "1'b0":
                raise SystemExit(f"eco_patch: {name} takes a constant 0, which needs a tie of its own")
            self.connect(target, "D", source)
        if spare:
            self.reset_of(name, target, new_sim)

    def cone_word(self, net, overrides, memo):
        """The changed netlist's word of a net with some nets forced."""
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = self.new.driver.get(net)
        cell = self.new.cell(driver[0]) if driver and driver[0] != "port" else None
        if cell is None or cell.flop or cell.latch or cell.clock_gate is not None or not cell.functions.get(driver[1]):
            memo[net] = self.new_sim.word(net)
            return memo[net]
        pins = self.new.instances[driver[0]][1]
        values = {one: self.cone_word(pins.get(one), overrides, memo) for one in cell.inputs}
        memo[net] = eval(self.compiled[cell.name, driver[1]], {"p": values, "M": MASK})
        return memo[net]

    def enable_multiplexer(self, name, spare, data, new_sim, near):
        """The register's next state as a multiplexer between its own output and a release net, where the
        select is a release net or a NAND or NOR of two: (net or None)."""
        self.new_sim = new_sim
        state = self.new.instances[name][1]["Q"]
        low = self.cone_word(data, {state: 0}, {})
        high = self.cone_word(data, {state: MASK}, {})
        if low & (high ^ MASK):
            return None
        select = (low ^ high) ^ MASK
        if select in (0, MASK):
            return None
        support = self.new_support(data)
        value, inverted = self.masked_net(low, select, near, support)
        if value is None or inverted:
            return None
        output = self.release.instances[spare][1]["Q"]
        multiplexer = self.multiplexer_master()
        if multiplexer is None:
            return None

        # the select itself, or its complement from one gate of two release nets
        direct = self.release_net(select, near, support)
        complement = self.release_net(select ^ MASK, near, support)
        if direct:
            inputs = {"A0": output, "A1": value, "S": direct}
        elif complement:
            inputs = {"A0": value, "A1": output, "S": complement}
        else:
            pair = self.two_input_select(select, near, support)
            if pair is not None:
                master, first, second, same = pair
                spare_gate, cluster, net = self.gate(master, {"A": first, "B": second}, near)
                self.gates.append((spare_gate, master, cluster["name"], f"enable of {name}"))
            else:
                # a net of the changed netlist that carries the select or its complement
                found = [(net, True) for net, word in new_sim.words.items() if word == select]
                found += [(net, False) for net, word in new_sim.words.items() if word == select ^ MASK]
                found = [(net, same) for net, same in found if net in self.new.driver and self.new.driver[net][0] != "port"]
                if not found:
                    return None
                net, same = found[0]
                net = self.realize(net, new_sim, near, {})
            inputs = {"A0": output, "A1": value, "S": net} if same else {"A0": value, "A1": output, "S": net}
        spare_gate, cluster, net = self.gate(multiplexer, inputs, near)
        self.gates.append((spare_gate, multiplexer, cluster["name"], f"next state of {name}"))
        self.notes.append(f"{name} takes its enable as a multiplexer")
        return net

    def one_gate(self, present, wanted, near, name, support=None):
        """The wanted word from the net that the pin has now and one other release net, by a single spare
        gate: an OR or AND as an AND-OR gate with a tie, or an exclusive OR (net or None)."""
        if present is None or present not in self.words:
            return None
        have = self.words[present]
        masters = {}
        for cluster in self.spares["clusters"]:
            for cell in cluster["cells"]:
                for pin, function in self.release.cells[cell["master"]].functions.items():
                    masters.setdefault(re.sub(r"[ ()]", "", function), cell["master"])
        # a term of a register that moved to a spare flop, ANDed with a
        # release net, ORed into the present data by one AND-OR gate
        if "A1*A2+B1" in masters and have & ~wanted & MASK == 0:
            for known in sorted(set(self.relocated_nets.values())):
                word = self.release_sim.words.get(known)
                if word is None or (wanted & ~have & ~word) & MASK:
                    continue
                other, inverted = self.masked_net(wanted, word & ~have & MASK, near, support)
                if other is None or inverted:
                    continue
                master = masters["A1*A2+B1"]
                spare, cluster, net = self.gate(master, {"A1": known, "A2": other, "B1": present}, near)
                self.gates.append((spare, master, cluster["name"], f"data of {name}"))
                self.notes.append(f"{name} takes its new data from one AND-OR gate of {known} and {other}")
                return net
        tries = []
        if "A1*A2+B1" in masters and have & ~wanted & MASK == 0:
            tries.append(("or", masters["A1*A2+B1"], (have ^ MASK) & MASK))
        if "A1*A2+B1" in masters and wanted & ~have & MASK == 0:
            tries.append(("and", masters["A1*A2+B1"], have))
        if "A^B" in masters:
            tries.append(("xor", masters["A^B"], MASK))
        for kind, master, care in tries:
            target = (wanted ^ have) if kind == "xor" else wanted
            other, inverted = self.masked_net(target, care, near, support)
            if other is None or inverted or other == present:
                continue
            inputs = {"or": {"A1": present, "A2": "1'b1", "B1": other},
                      "and": {"A1": present, "A2": other, "B1": "1'b0"},
                      "xor": {"A": present, "B": other}}[kind]
            spare, cluster, net = self.gate(master, inputs, near)
            self.gates.append((spare, master, cluster["name"], f"data of {name}"))
            self.notes.append(f"{name} takes its new data from one {kind.upper()} gate")
            return net
        return None

    def multiplexer_master(self):
        for cluster in self.spares["clusters"]:
            for cell in cluster["cells"]:
                function = re.sub(r"[ ()]", "", self.release.cells[cell["master"]].functions.get("X", ""))
                if function == "!S*A0+S*A1":
                    return cell["master"]
        return None

    def two_input_select(self, select, near, support=None):
        """(master, a, b, same) of a NAND or NOR on release nets a and b whose output is the select
        (same) or its complement."""
        masters = {}
        for cluster in self.spares["clusters"]:
            for cell in cluster["cells"]:
                function = re.sub(r"[ ()]", "", self.release.cells[cell["master"]].functions.get("Y", ""))
                masters.setdefault(function, cell["master"])
        tries = []
        for same in (True, False):
            target = select if same else select ^ MASK
            if "!A*B" in masters:  # a & b is the complement of the target
                wanted = target ^ MASK
                around = [(net, word) for net, word in self.words.items() if wanted & ~word & MASK == 0 and word != MASK]
                tries.append((masters["!A*B"], around, lambda a, b: (a & b) ^ MASK, target, same))
            if "!A+B" in masters:  # a | b is the complement of the target
                wanted = target ^ MASK
                inside = [(net, word) for net, word in self.words.items() if word & ~wanted & MASK == 0 and word]
                tries.append((masters["!A+B"], inside, lambda a, b: (a | b) ^ MASK, target, same))
        best = None
        for master, candidates, function, target, same in tries:
            candidates = [item for item in candidates if self.has_room(item[0]) and self.within(item[0], support)]
            candidates.sort(key=lambda item: self.rank(item[0], near))
            candidates = candidates[:400]
            for index, (first, first_word) in enumerate(candidates):
                for second, second_word in candidates[index + 1:]:
                    if function(first_word, second_word) == target:
                        rank = (self.rank(first, near)[2] + self.rank(second, near)[2], first, second)
                        if best is None or rank < best[0]:
                            best = (rank, master, first, second, same)
        return None if best is None else best[1:]

    def reset_of(self, name, spare, new_sim):
        pins = self.new.instances[name][1]
        net = pins.get("RESET_B")
        word = new_sim.word(net) if net else MASK
        if word == MASK:
            return
        listed = self.reset_points.get(spare)
        if listed is None or listed not in self.by_word.get(word, []):
            raise SystemExit(f"eco_patch: the reset point listed for {spare} does not carry the reset of {name}")
        self.connect(spare, "RESET_B", listed)
        self.notes.append(f"{spare} takes its reset from {listed}, its listed reset point")

    # ------------------------------------------------------------------
    # Self-check
    # ------------------------------------------------------------------

    def check(self):
        release_sim = self.simulate(self.release)
        new_sim = self.simulate(self.new)
        keys = self.state["_keys"]
        targets = {name: old for name, old in self.pairs.items()}
        for spare, name, old, _, _ in self.flops:
            targets[name] = spare
        left = []
        for new_name, old_name in sorted(targets.items()):
            new_end = register_end(self.new, new_sim, new_name)
            old_end = register_end(self.release, release_sim, old_name)
            if any(new_end[key] != old_end[key] for key in ("next", "clear", "preset", "clock")):
                left.append(new_name)
        for port in self.new.outputs:
            if port in self.release.outputs and not self.ignored(port) and new_sim.word(port) != release_sim.word(port):
                left.append(port)
        for name, (cell_name, pins) in self.new.instances.items():
            cell = self.new.cell(name)
            if cell is None or cell.functions or cell.flop or cell_name == "assign" or name not in self.release.instances:
                continue
            old_pins = self.release.instances[name][1]
            for pin, net in pins.items():
                if self.new.direction(name, pin) != "output" and pin in old_pins and pin not in cell.clock_pins:
                    if new_sim.word(net) != release_sim.word(old_pins[pin]):
                        left.append(f"{name}/{pin}")
        return left


# ============================================================================
# Main
# ============================================================================


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Spare-cell patch from a release netlist to a changed one")
    parser.add_argument("--release", required=True, help="netlist of the release layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL, in spare-cell functions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="release layout, for the places")
    parser.add_argument("--spares", required=True, help="spare manifest of the release")
    parser.add_argument("--reset-points", default=None)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that layout adds or rewires")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares whose pins an earlier route could not reach")
    parser.add_argument("--max-fanout", type=int, default=None, help="loads that a cell output may drive")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    release = Design(arguments.release, cells)
    new = Design(arguments.changed, cells)
    unknown = sorted({cell for cell, _ in new.instances.values() if cell != "assign" and cell not in cells})
    if unknown:
        raise SystemExit(f"eco_patch: no Liberty for {', '.join(unknown)}")
    places = read_places(arguments.def_file)
    spares = json.load(open(arguments.spares))
    # The reset net listed for each spare flop, by the flop's name
    reset_points = {}
    if arguments.reset_points:
        for line in open(arguments.reset_points):
            words = line.split()
            if len(words) >= 3 and words[0].startswith("spare_"):
                reset_points[plain(words[0])] = plain(words[2])
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    patch = Patch(release, new, places, spares, held, reset_points, arguments.ignore, arguments.avoid, arguments.max_fanout)
    if arguments.avoid:
        patch.notes.append(f"spares left out, their pins unreachable in an earlier route: {', '.join(arguments.avoid)}")
    left = patch.build()

    with open(arguments.edits, "w") as file:
        for net in patch.nets:
            file.write(f"net {net}\n")
        for name, pin, net in patch.edits:
            if net is None:
                file.write(f"disconnect {database_name(name)} {pin}\n")
            else:
                file.write(f"connect {database_name(name)} {pin} {database_name(net)}\n")

    lines = ["Changed ends"]
    lines += [f"  {kind:<9} {name}" + (f"  (release {old})" if old and old != name else "") for kind, name, old in patch.changed]
    def kind(spare, cluster):
        return spare[len(f"spare_{cluster}_"):-1]

    def function(master):
        cell = cells[master]
        return ", ".join(f"{pin} = {cell.functions[pin]}" for pin in cell.outputs if pin in cell.functions)

    lines += ["", "Spare gates", f"  {'Spare':<28} {'Kind':<6} {'Cluster':<12} {'Function':<24} Use"]
    lines += [f"  {spare:<28} {kind(spare, cluster):<6} {cluster:<12} {function(master):<24} {net}"
              for spare, master, cluster, net in patch.gates]
    lines += ["", "Spare flops", f"  {'Spare':<28} {'Kind':<6} {'Cluster':<12} Use"]
    lines += [f"  {spare:<28} {kind(spare, cluster):<6} {cluster:<12} {name}"
              + (f" in place of {old}, {loads} loads moved" if old else f", {patch.used[spare][2] / DEF_UNITS[0]:.0f} um from its aim")
              for spare, name, old, cluster, loads in patch.flops]
    lines += ["", "Notes"] + [f"  {note}" for note in patch.notes]
    lines += ["", f"Edits  {len(patch.edits)} pin connections, {len(patch.nets)} new nets"]
    lines += [f"Check  {'every end of the changed netlist is met' if not left else 'ends still differ: ' + ', '.join(left[:10])}"]
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not patch.changed:
        print("eco_patch: the changed netlist has the release's function, so there is nothing to patch")
        return 1
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
