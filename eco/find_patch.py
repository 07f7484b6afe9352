#!/usr/bin/env python3
"""Functional patch from a base netlist to a revised one"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Pairs are screened on the first samples alone
SCREEN = (1 << 1024) - 1


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", match.group(1))
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "ff": None, "gate": "clock_gating_integrated_cell" in body}
    for match in re.finditer(r"\n\s*(pin|ff|latch)\s*\(([^)]*)\)\s*\{", body):
        kind, names = match.group(1), match.group(2).replace('"', "").strip()
        inner = group_body(body, match.end() - 1)
        if kind == "pin":
            direction = re.search(r"direction\s*:\s*(\w+)", inner).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
            if direction == "input":
                cell["inputs"].append(names)
            elif direction == "output":
                cell["outputs"][names] = function.group(1) if function else None
        elif kind == "ff":
            state = [name.strip() for name in names.split(",")]
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", inner).group(1)
            cell["ff"] = (state, next_state)
        else:
            cell["latch"] = True
    return cell


def expression(text):
    """Liberty Boolean expression as a Python one on integers"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&+|^']|[01]", text)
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
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            take()
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(f"({term})" for term in terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    return either()


# Netlists

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
        if not start:
            sys.exit(f"find_patch: no module {top} in {path}")
        end = text.index("endmodule", start.end())
        self.tokens = tokens_of(text[start.end():end])
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = self.tokens
        index = tokens.index(";") + 1
        while index < len(tokens):
            word = tokens[index]
            if word in ("input", "output", "wire", "inout"):
                index, names, width = self.declaration(index + 1)
                for name in names:
                    self.widths[name] = width
                    if word == "input":
                        self.inputs.append(name)
                    elif word == "output":
                        self.outputs.append(name)
            elif word == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                left = self.bits(tokens[index + 1:equal])
                right = self.bits(tokens[equal + 1:end])
                self.assigns.extend(zip(left, right))
                index = end + 1
            else:
                cell = word
                name = plain(tokens[index + 1])
                index += 2
                end = index
                depth = 0
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                    elif tokens[end] == ";" and depth == 0:
                        break
                    end += 1
                self.instances[name] = (cell, self.connections(tokens[index + 1:end - 1]))
                index = end + 1

    def declaration(self, index):
        tokens = self.tokens
        width = None
        if tokens[index] == "[":
            width = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        names = []
        while tokens[index] != ";":
            if tokens[index] != ",":
                names.append(plain(tokens[index]))
            index += 1
        return index + 1, names, width

    def bits(self, tokens):
        """Bits of an expression, most significant first"""
        if not tokens:
            return []
        if tokens[0] == "{":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in ("{", "(")
                depth -= token in ("}", ")")
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "d": 10, "h": 16}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = plain(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def connections(self, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ".":
                pin = plain(tokens[index + 1])
                depth = 0
                end = index + 2
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                bits = self.bits(tokens[index + 3:end - 1])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = end
            else:
                index += 1
        return pins

    def port_bits(self, names):
        result = []
        for name in names:
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
        return result


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


# Simulation by random words

class Model:
    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.value = {}
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.sinks = {}
        self.ties = set()
        functions = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = library.get(base_cell(cell))
            if kind is None or (not kind["outputs"] and not kind["inputs"]):
                if kind is None:
                    self.sinks[name] = pins
                continue
            outputs = {pin: net for pin, net in pins.items() if pin in kind["outputs"]}
            for pin, net in outputs.items():
                self.driver[net] = (name, pin)
            if kind["ff"] or kind["gate"] or kind.get("latch"):
                self.registers[name] = (kind, pins, outputs)
            elif not kind["inputs"]:
                for pin, net in outputs.items():
                    self.value[net] = MASK if kind["outputs"][pin] == "1" else 0
                    self.ties.add(net)
            else:
                compiled = {}
                for pin in outputs:
                    key = kind["outputs"][pin]
                    if key not in functions:
                        functions[key] = eval("lambda v, MASK=MASK: " + expression(key))
                    compiled[pin] = functions[key]
                self.gates[name] = (pins, outputs, compiled)
        # Macros and hardened blocks: a pin on a net that nothing else drives is an output
        driven = set(self.driver) | set(netlist.port_bits(netlist.inputs))
        for name, pins in self.sinks.items():
            for pin, net in pins.items():
                if net not in driven and not net.startswith("1'b"):
                    self.driver[net] = (name, pin)
                    self.value[net] = random_word(f"macro:{name}/{pin}")
        for net in netlist.port_bits(netlist.inputs):
            port = re.sub(r"\[\d+\]$", "", net)
            self.value[net] = holds.get(net, holds.get(port, random_word(f"port:{net}")))
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        for name, (kind, pins, outputs) in self.registers.items():
            state = random_word(f"register:{register_key(name)}")
            if kind["ff"]:
                (first, second), next_state = kind["ff"]
                stored = eval("lambda v, MASK=MASK: " + expression(next_state))(
                    defaultdict(int, {"D": state})) & MASK
                levels = {first: stored, second: ~stored & MASK}
                for pin, net in outputs.items():
                    self.value[net] = eval("lambda v, MASK=MASK: " + expression(kind["outputs"][pin]))(levels) & MASK
            else:
                for pin, net in outputs.items():
                    self.value[net] = random_word(f"clock:{register_key(name)}/{pin}")
        self.evaluate()

    def evaluate(self):
        self.sources = dict(self.value)
        self.order = []
        self.all_readers = defaultdict(list)
        readers = defaultdict(list)
        waiting = {}
        for name, (pins, outputs, compiled) in self.gates.items():
            inputs = [net for pin, net in pins.items() if pin not in outputs]
            waiting[name] = len([net for net in inputs if net not in self.value])
            for net in inputs:
                self.all_readers[net].append(name)
                if net not in self.value:
                    readers[net].append(name)
        assigned = dict(self.netlist.assigns)
        self.assigned = assigned
        for left, right in self.netlist.assigns:
            self.all_readers[right].append(("assign", left))
        for left, right in self.netlist.assigns:
            readers[right].append(("assign", left))
        ready = [name for name, count in waiting.items() if count == 0]
        ready += [("assign", left) for left, right in self.netlist.assigns if right in self.value]
        while ready:
            item = ready.pop()
            self.order.append(item)
            if isinstance(item, tuple):
                produced = {item[1]: self.value[assigned[item[1]]]}
            else:
                pins, outputs, compiled = self.gates[item]
                levels = {pin: self.value[net] for pin, net in pins.items() if pin not in outputs}
                produced = {net: compiled[pin](levels) & MASK for pin, net in outputs.items()}
            for net, level in produced.items():
                if net in self.value:
                    continue
                self.value[net] = level
                for reader in readers.get(net, []):
                    if isinstance(reader, tuple):
                        ready.append(reader)
                        continue
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            sys.exit(f"find_patch: {len(stuck)} gates never evaluated (a loop or an undriven net), such as {stuck[:3]}")

    def simulate(self, overrides):
        """Levels of every net with some nets forced"""
        value = dict(self.sources)
        value.update(overrides)
        for item in self.order:
            if isinstance(item, tuple):
                if item[1] not in overrides:
                    value[item[1]] = value[self.assigned[item[1]]]
                continue
            pins, outputs, compiled = self.gates[item]
            levels = {pin: value[net] for pin, net in pins.items() if pin not in outputs}
            for pin, net in outputs.items():
                if net not in overrides:
                    value[net] = compiled[pin](levels) & MASK
        return value

    def fanout(self, start):
        """Nets reached from a net through gates"""
        reached = {start}
        queue = [start]
        while queue:
            net = queue.pop()
            for reader in self.all_readers.get(net, []):
                if isinstance(reader, tuple):
                    nets = [reader[1]]
                else:
                    pins, outputs, compiled = self.gates[reader]
                    nets = list(outputs.values())
                for other in nets:
                    if other not in reached:
                        reached.add(other)
                        queue.append(other)
        return reached

    def points(self):
        """Compared inputs: register data and enables, macro and block inputs, output ports"""
        points = {}
        for name, (kind, pins, outputs) in self.registers.items():
            for pin, net in pins.items():
                if pin in outputs or pin in ("CLK", "SE", "SI"):
                    continue
                points[(register_key(name), pin)] = (name, net)
        for name, pins in self.sinks.items():
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    points[(name, pin)] = (name, net)
        for net in self.netlist.port_bits(self.netlist.outputs):
            points[("port", net)] = ("port", net)
        return points


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--revised", required=True, help="revised netlist on spare cell types")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in function")
    parser.add_argument("--flop", default="DFFHQNx1", help="plain flop of the revised netlist")
    parser.add_argument("--spare-flop", default="SDFHx1")
    parser.add_argument("--skip", nargs="*", default=["scan_out*"], help="outputs not compared")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    holds = {}
    for item in arguments.hold:
        port, level = item.split("=")
        holds[port] = MASK if level == "1" else 0
    print(f"find_patch: {len(library)} cell types read", flush=True)

    base = Model(Netlist(arguments.base, arguments.top), library, holds)
    print(f"find_patch: base {arguments.base}: {len(base.gates)} gates, {len(base.registers)} registers", flush=True)
    revised = Model(Netlist(arguments.revised, arguments.top), library, holds)
    print(f"find_patch: revised {arguments.revised}: {len(revised.gates)} gates, {len(revised.registers)} registers",
          flush=True)

    base_registers = {register_key(name) for name in base.registers}
    base_points = base.points()
    revised_points = revised.points()
    skipped = [re.compile(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")
               for pattern in arguments.skip]
    compared = {}
    for point, (revised_owner, net) in sorted(revised_points.items()):
        owner, pin = point
        if owner == "port" and any(pattern.match(pin) for pattern in skipped):
            continue
        if point not in base_points:
            if owner in base_registers or owner == "port":
                sys.exit(f"find_patch: {owner}/{pin} is not in the base")
            continue
        compared[point] = (base_points[point][0], base_points[point][1], net)

    gates = []
    made = {}
    inverted = {}
    splits = []
    overrides = {}
    levels = base.value

    def index(values, excluded=()):
        """Base nets by level, without constants and spare ties, so that no new gate reads a tie"""
        known = {}
        for net, level in values.items():
            if net in base.ties or net.startswith("1'b") or level in (0, MASK) or net in excluded:
                continue
            if level not in known or len(net) < len(known[level]):
                known[level] = net
        return known

    known = index(levels)

    def resolve(net):
        """Base net or new gate that carries the revised net's level"""
        level = revised.value[net]
        if level in known:
            if known[level].startswith("old:"):
                return ("old", known[level][4:])
            return ("net", known[level])
        if net in made:
            return made[net]
        if level == 0:
            return ("tie", "0")
        if level == MASK:
            sys.exit(f"find_patch: {net} is constant 1, and the spares have no high tie")
        name, pin = revised.driver[net]
        if name in revised.registers:
            kind, pins, outputs = revised.registers[name]
            if register_key(name) in base_registers:
                sys.exit(f"find_patch: register {name} is in the base, but its output differs")
            if base_cell(revised.netlist.instances[name][0]) != arguments.flop:
                sys.exit(f"find_patch: new register {name} is a {revised.netlist.instances[name][0]}")
            gate = {"id": len(gates), "cell": arguments.spare_flop, "register": register_key(name),
                    "output": pin, "inputs": {}}
            gates.append(gate)
            made[net] = ("gate", gate["id"])
            gate["inputs"]["D"] = resolve(pins["D"])
            return made[net]
        complement = ~level & MASK
        if complement in known and complement not in inverted:
            gate = {"id": len(gates), "cell": "INVx2", "register": "", "output": "Y",
                    "inputs": {"A": ("net", known[complement])}}
            gates.append(gate)
            inverted[complement] = ("gate", gate["id"])
        if complement in inverted:
            made[net] = inverted[complement]
            return made[net]
        if name not in revised.gates:
            sys.exit(f"find_patch: {net} has no driver that a spare can stand for ({name}/{pin})")
        pins, outputs, compiled = revised.gates[name]
        gate = {"id": len(gates), "cell": base_cell(revised.netlist.instances[name][0]), "register": "",
                "output": pin, "inputs": {}}
        gates.append(gate)
        made[net] = ("gate", gate["id"])
        for input_pin, input_net in pins.items():
            if input_pin not in outputs:
                gate["inputs"][input_pin] = resolve(input_net)
        return made[net]

    def differing(values):
        return [point for point, (owner, base_net, net) in compared.items()
                if values[base_net] != revised.value[net]]

    # Depth of each revised net, to prefer shallow side inputs
    depth = defaultdict(int)
    for item in revised.order:
        if isinstance(item, tuple):
            depth[item[1]] = depth[revised.assigned[item[1]]]
            continue
        pins, outputs, compiled = revised.gates[item]
        level = 1 + max((depth[net] for pin, net in pins.items() if pin not in outputs), default=0)
        for net in outputs.values():
            depth[net] = level

    def side_input(care, want):
        """A net that equals want wherever care is set: a base net, a gate made already, or the shallowest"""
        for level, net in known.items():
            if (level & care) == (want & care) and not net.startswith("old:"):
                return ("net", net)
        fitting = [net for net, level in revised.value.items()
                   if (level & care) == (want & care) and level not in (0, MASK)]
        if not fitting:
            return None
        fitting.sort(key=lambda net: (net not in made, depth[net], net))
        return resolve(fitting[0])

    def gate_with_old(target, old, new):
        """The new level as the old one gated by one side input: two gates, the old path kept"""
        if new & ~old & MASK == 0:
            cell, care = "NAND2x1", old
        elif old & ~new & MASK == 0:
            cell, care = "NOR2x1", ~old & MASK
        else:
            return None
        # A side input fitted on a few samples only is a guess, so rare levels take the revised logic whole
        if care.bit_count() < 256:
            return None
        side = side_input(care, new)
        if side is None:
            return None
        first = {"id": len(gates), "cell": cell, "register": "", "output": "Y",
                 "inputs": {"A": ("old", target), "B": side}}
        gates.append(first)
        second = {"id": len(gates), "cell": "INVx2", "register": "", "output": "Y",
                  "inputs": {"A": ("gate", first["id"])}}
        gates.append(second)
        return ("gate", second["id"])

    # Replace base nets that many changed points share
    # Each round looks for a base net whose fan-out holds the changed points and a revised net of nearly its
    # level. Driving the base net with the revised level must mend points and break none; the base net's old
    # driver then feeds the new logic through a net of its own.
    while True:
        changed = differing(levels)
        print(f"find_patch: {len(changed)} points differ", flush=True)
        if len(changed) < 2:
            break
        cover = defaultdict(int)
        for bit, point in enumerate(changed):
            cover[compared[point][1]] |= 1 << bit
        for item in reversed(base.order):
            if isinstance(item, tuple):
                cover[base.assigned[item[1]]] |= cover.get(item[1], 0)
                continue
            pins, outputs, compiled = base.gates[item]
            reach = 0
            for net in outputs.values():
                reach |= cover.get(net, 0)
            if reach:
                for pin, net in pins.items():
                    if pin not in outputs:
                        cover[net] |= reach
        counts = {net: mask.bit_count() for net, mask in cover.items()
                  if net in base.driver and net not in base.ties and levels[net] not in (0, MASK)}
        most = max(counts.values())
        if most < 2:
            break
        targets = sorted((net for net, count in counts.items() if count >= 2),
                         key=lambda net: (-counts[net], len(net)))[:4000]
        unmatched = {revised.value[net] & SCREEN: net for net in revised.value
                     if revised.value[net] not in known and revised.value[net] not in (0, MASK)}
        pairs = []
        candidates = list(unmatched)
        for target in targets:
            old = levels[target] & SCREEN
            best = min(candidates, key=lambda level: (old ^ level).bit_count())
            pairs.append(((old ^ best).bit_count(), target, unmatched[best]))
        pairs.sort()
        chosen = None
        for distance, target, replacement in pairs[:30]:
            trial = base.simulate({**overrides, target: revised.value[replacement]})
            still = differing(trial)
            broken = [point for point in still if point not in changed]
            mended = len(changed) - len(still)
            if not broken and mended >= 2 and (chosen is None or mended > len(changed) - chosen[0]):
                chosen = (len(still), distance, target, replacement, trial)
        if chosen is None:
            break
        remaining, distance, target, replacement, trial = chosen
        print(f"find_patch: drive base net {target} with the revised {replacement} "
              f"({len(changed) - remaining} points mended, {distance} of the first 1024 samples differ)", flush=True)
        old_level = levels[target]
        known = index(trial, base.fanout(target))
        known[old_level] = "old:" + target
        source = gate_with_old(target, old_level, revised.value[replacement])
        if source is None:
            source = resolve(replacement)
        if source[0] != "gate" or gates[source[1]]["cell"] == arguments.spare_flop:
            gate = {"id": len(gates), "cell": "BUFx2", "register": "", "output": "Y", "inputs": {"A": source}}
            gates.append(gate)
            source = ("gate", gate["id"])
        splits.append((target, source[1]))
        overrides[target] = revised.value[replacement]
        levels = trial
        known = index(levels)
        known.setdefault(old_level, "old:" + target)

    # Mend the points left one by one
    rewires = []
    for point in differing(levels):
        owner, pin = point
        base_owner, base_net, net = compared[point]
        source = resolve(net)
        # A port keeps its own net, so a base net or a flop reaches it through a buffer
        if owner == "port" and (source[0] != "gate" or gates[source[1]]["cell"] == arguments.spare_flop):
            gate = {"id": len(gates), "cell": "BUFx2", "register": "", "output": "Y", "inputs": {"A": source}}
            gates.append(gate)
            source = ("gate", gate["id"])
        rewires.append((base_owner, pin, base_net, source))

    # New registers that no changed point reaches
    for name in revised.registers:
        if register_key(name) not in base_registers and not any(g["register"] == register_key(name) for g in gates):
            kind, pins, outputs = revised.registers[name]
            for pin, net in outputs.items():
                resolve(net)

    # Write the patch
    with open(arguments.out, "w") as handle:
        for target, gate in splits:
            handle.write(f"split {target} {gate}\n")
        for gate in gates:
            inputs = " ".join(f"{pin}={kind}:{value}" for pin, (kind, value) in sorted(gate["inputs"].items()))
            handle.write(f"gate {gate['id']} {gate['cell']} {gate['output']} {gate['register'] or '-'} {inputs}\n")
        for owner, pin, old_net, (kind, value) in rewires:
            handle.write(f"rewire {owner} {pin} {old_net} {kind}:{value}\n")
    counts = defaultdict(int)
    for gate in gates:
        counts[gate["cell"]] += 1
    print(f"find_patch: {len(gates)} gates ({', '.join(f'{n} {c}' for c, n in sorted(counts.items()))}), "
          f"{len(splits)} base nets driven anew, {len(rewires)} rewired pins, written to {arguments.out}")
    for target, gate in splits:
        print(f"  net {target}: driven by gate {gate}")
    for owner, pin, old_net, source in rewires:
        print(f"  {owner}/{pin}: from {old_net} to {source[0]} {source[1]}")
    if not rewires and not splits:
        sys.exit("find_patch: the revised netlist differs from the base at no point")


if __name__ == "__main__":
    main()
