# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a layout netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
STITCH_LINE = re.compile(r"^Scan chain\s+(\d+)\s+(\S+)\s+(\d+) registers")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)


class NetlistError(Exception):
    pass


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_list(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        constant = re.match(r"^(\d*)'(s?[bhdo]|[01xz])", expression, re.I)
        if expression == "" or constant:
            return [None] * (int(constant.group(1)) if constant and constant.group(1) else 1)
        name = identifier(expression)
        if name in self.widths and self.widths[name][0] != self.widths[name][1]:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def split_list(text):
    parts = []
    depth = 0
    escaped = False
    current = ""
    for character in text:
        if escaped:
            current += character
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
        elif character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += character
    if current.strip():
        parts.append(current)
    return parts


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = ""
    escaped = False
    for character in text:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character == ";":
            yield current.strip()
            current = ""
            continue
        current += character


def read_netlist(path):
    modules = {}
    module = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            statement = statement[statement.find(")") + 1:].strip()
            if not statement:
                continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if statement.startswith("module "):
                name = statement.split()[1].split("(")[0]
                module = modules[name] = Module(name)
            continue
        if module is None or not statement:
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in split_list(names):
                name = identifier(name)
                module.widths[name] = (int(high), int(low)) if high is not None else (0, 0)
                if kind != "wire":
                    module.directions[name] = kind
            continue

        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            for target, source in zip(module.bits(left), module.bits(right)):
                if target is not None and source is not None:
                    module.aliases[target] = source
            continue

        match = re.match(r"^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for part in split_list(body):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not pin:
                raise NetlistError(f"{path}: cannot read a pin of {name}")
            pins[pin.group(1)] = module.bits(pin.group(2)) if pin.group(2).strip() else []
        module.instances[identifier(name)] = (cell, pins)
    return modules


# ============================================================================
# Tracing
# ============================================================================

class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                count = len(bits)
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    net = module.net(bit)
                    label = pin if count == 1 else f"{pin}[{count - 1 - position}]"
                    self.loads.setdefault(net, []).append((name, cell, label))
        self.outputs = {}
        for name, direction in module.directions.items():
            if direction != "output":
                continue
            for bit in module.bits(name):
                self.outputs.setdefault(module.net(bit), []).append(bit)

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        base, _, index = pin.partition("[")
        bits = pins.get(base)
        if not bits:
            raise NetlistError(f"{instance} has no connection on {pin}")
        position = len(bits) - 1 - int(index[:-1]) if index else 0
        return self.module.net(bits[position])

    # Steps from a net through buffers and inverters to the next scan input
    def next_links(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, inverted))
            for name, cell, pin in self.loads.get(net, []):
                if SCAN_CELL.match(cell) and pin == "SCD":
                    found.append(("register", name, inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverted))
                elif PASS_CELL.match(cell) and pin == "A":
                    output = "Y" if "_inv_" in cell else "X"
                    queue.append((self.pin_net(name, output), inverted ^ ("_inv_" in cell)))
        return found

    def trace(self, index):
        net = self.module.net(f"scan_in[{index}]")
        length = 0
        inverted = 0
        passes = []
        visited = set()
        while True:
            links = [link for link in self.next_links(net) if link[0] != "port" or link[1].startswith("scan_out[")]
            if len(links) != 1:
                names = ", ".join(f"{kind} {target}" for kind, target, _ in links) or "nothing"
                raise NetlistError(f"chain {index}: after {length} registers the chain reaches {names}")
            kind, target, flip = links[0]
            inverted ^= flip
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {target}")
                return length, inverted, passes
            if kind == "register":
                if target in visited:
                    raise NetlistError(f"chain {index} loops at {target}")
                visited.add(target)
                length += 1
                net = self.pin_net(target, "Q")
                continue
            instance, pin = target
            chain = int(pin[len("scan_in["):-1])
            block_length, block_inverted = self.blocks[self.module.instances[instance][0]][chain]
            length += block_length
            inverted ^= block_inverted
            passes.append(f"{instance}.{chain}")
            net = self.pin_net(instance, f"scan_out[{chain}]")


def stitch_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line.strip())
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise NetlistError(f"{path} reports no scan chain")
    return chains


def scan_width(module):
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    high, low = module.widths["scan_in"]
    return high - low + 1


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block", default="ofe_tile")
    parser.add_argument("--block-stitch-log")
    parser.add_argument("--block-instance", default="u_tile")
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    faults = []
    blocks = {}
    block_report = {}
    if arguments.block_netlist:
        modules = read_netlist(arguments.block_netlist)
        if arguments.block not in modules:
            raise NetlistError(f"{arguments.block_netlist} holds no module {arguments.block}")
        block = Level(modules[arguments.block], {})
        block_report = stitch_report(arguments.block_stitch_log)
        chains = {}
        for index in range(scan_width(block.module)):
            length, inverted, _ = block.trace(index)
            chains[index] = (length, inverted)
            stitched = block_report.get(index, (None, None))[1]
            if stitched != length:
                faults.append(f"{arguments.block} chain {index}: {length} registers traced, {stitched} stitched")
        blocks[arguments.block] = chains

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")
    level = Level(modules[arguments.top], blocks)
    report = stitch_report(arguments.stitch_log)

    plusargs = []
    print(f"{'Chain':>5}  {'Clock':<12} {'Traced':>7} {'Stitched':>9}  {'Inverted':>8}  Through")
    for index in range(scan_width(level.module)):
        length, inverted, passes = level.trace(index)
        clock, stitched = report.get(index, ("", None))
        if passes:
            width = len(blocks[arguments.block])
            chain = index % width
            clock, stitched = block_report.get(chain, ("", None))
            if passes != [f"{arguments.block_instance}{index // width}.{chain}"]:
                faults.append(f"chain {index}: runs through {', '.join(passes)}")
            elif length != blocks[arguments.block][chain][0]:
                faults.append(f"chain {index}: holds registers of the top as well as {passes[0]}")
        if stitched != length:
            faults.append(f"chain {index}: {length} registers traced, {stitched} stitched")
        print(f"{index:>5}  {clock:<12} {length:>7} {str(stitched):>9}  {inverted:>8}  {' '.join(passes)}")
        plusargs += [f"+chain_length_{index}={length}", f"+chain_inverted_{index}={inverted}"]

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return 1
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAULT {error}")
        sys.exit(1)
