#!/usr/bin/env python3
"""Patch from a hand mapping onto spare cells"""

import argparse
import math
import re
import sys
from collections import defaultdict

from find_patch import MASK, Model, Netlist, base_cell, expression, random_word, read_liberty, register_key

SCAN_PINS = ("CLK", "SE", "SI")


# Mapping file

def read_mapping(path):
    mapping = {"defines": {}, "signals": {}, "gates": {}, "flops": {}, "splits": [], "rewires": [], "ports": [],
               "feeds": [], "bias": {}, "avoid": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            where = f"{path}:{number}"
            if kind == "define":
                mapping["defines"][rest[0]] = (" ".join(rest[1:]), where)
            elif kind == "signal":
                choice = "early"
                if rest[1] in ("early", "near", "quiet"):
                    choice = rest.pop(1)
                mapping["signals"][rest[0]] = (" ".join(rest[1:]), where)
                mapping.setdefault("choices", {})[rest[0]] = choice
            elif kind in ("gate", "flop"):
                pins = dict(item.split("=", 1) for item in rest[2:])
                spare = pins.pop("spare", None)
                near = pins.pop("near", None)
                key = "cell" if kind == "gate" else "register"
                mapping[kind + "s"][rest[0]] = {key: rest[1], "pins": pins, "spare": spare,
                                                "near": near.split(",") if near else [], "where": where}
            elif kind == "split":
                mapping["splits"].append((rest[0], rest[1]))
            elif kind == "rewire":
                mapping["rewires"].append((rest[0], rest[1], rest[2]))
            elif kind == "port":
                mapping["ports"].append((rest[0], rest[1]))
            elif kind == "avoid":
                mapping["avoid"].update(rest)
            elif kind == "feed":
                mapping["feeds"].append((rest[0], rest[1], rest[2], where))
            elif kind == "bias":
                share = rest[0].split("/")
                for name in rest[1:]:
                    for key in expand_bits(name):
                        mapping["bias"][key] = (int(share[0]), int(share[1]))
            else:
                sys.exit(f"map_patch: {where}: unknown line kind {kind}")
    return mapping


def evaluate(text, names, where):
    """Level of an expression over registers and definitions"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_.\[\]]*|[~&|^()]|\S", text)
    code = []
    for token in tokens:
        if token in "~&|^()":
            code.append(token)
        elif token in names:
            code.append(f"names[{token!r}]")
        else:
            sys.exit(f"map_patch: {where}: {token} is neither a register of the base nor a definition")
    return eval(" ".join(code), {"names": names}) & MASK


def expand_bits(name):
    """Register keys of NAME[high:low], or NAME itself"""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def state_word(key, bias):
    """Sampled state of a register; a biased one is 1 in SHARE of the samples"""
    if key not in bias:
        return random_word(f"register:{key}")
    ones, total = bias[key]
    rounds = total.bit_length() - 1
    if total != 1 << rounds or ones not in (1, total - 1):
        sys.exit(f"map_patch: bias {ones}/{total} of {key} is neither 1/2^k nor 1 - 1/2^k")
    word = MASK
    for round_number in range(rounds):
        word &= random_word(f"register:{key}/bias{round_number}")
    return word if ones == 1 else ~word & MASK


def apply_bias(model, bias):
    """Sample the biased registers of a model afresh and evaluate it again"""
    if not bias:
        return
    sources = dict(model.sources)
    for name, (kind, pins, outputs) in model.registers.items():
        key = register_key(name)
        if key not in bias or not kind["ff"]:
            continue
        (first, second), next_state = kind["ff"]
        stored = eval("lambda v, MASK=MASK: " + expression(next_state))(
            defaultdict(int, {"D": state_word(key, bias)})) & MASK
        levels = {first: stored, second: ~stored & MASK}
        for pin, net in outputs.items():
            sources[net] = eval("lambda v, MASK=MASK: " + expression(kind["outputs"][pin]))(levels) & MASK
    model.value = sources
    model.evaluate()


def cell_drivers(netlist, library):
    """Cell type and pins of each net's driving cell, or the net assigned to it"""
    drivers = {left: (None, right) for left, right in netlist.assigns}
    for name, (cell, pins) in netlist.instances.items():
        kind = library.get(base_cell(cell))
        if kind:
            for pin in kind["outputs"]:
                if pin in pins:
                    drivers[pins[pin]] = (kind, pins)
    return drivers


def clock_root(drivers, net):
    """Port or undriven net at the root of a clock net, through buffers and clock gates"""
    for step in range(256):
        if net not in drivers:
            return net
        kind, pins = drivers[net]
        if kind is None:
            net = pins
            continue
        if "CLK" in kind["inputs"]:
            net = pins["CLK"]
        elif len(kind["inputs"]) == 1:
            net = pins[kind["inputs"][0]]
        else:
            return net
    return net


# Placement of the base

def read_placement(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_orientations(path):
    """Origin and orientation of each macro placed in a DEF"""
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if inside and match:
                placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                            int(match.group(4)) / 1000.0, match.group(5))
    return placed


def read_port_places(path):
    """Place of each port's first pin shape in a DEF"""
    ports = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
            if match:
                name = match.group(1).replace("\\", "")
            match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and name and name not in ports:
                ports[name] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
    return ports


def read_macro_pins(paths):
    """Size of each LEF macro and the middle of each pin's first shape"""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                elif words[0] == "SIZE" and macro is not None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "RECT" and pin and pin not in macro["pins"]:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def macro_pin_place(placed, macros, instance, pin):
    """Place of a pin of a placed macro"""
    master, x, y, orientation = placed[instance]
    if master not in macros or pin not in macros[master]["pins"]:
        sys.exit(f"map_patch: no LEF shape of {master} pin {pin}")
    width, height = macros[master]["size"]
    pin_x, pin_y = macros[master]["pins"][pin]
    flips = {"N": (pin_x, pin_y), "FS": (pin_x, height - pin_y), "S": (width - pin_x, height - pin_y),
             "FN": (width - pin_x, pin_y)}
    if orientation not in flips:
        sys.exit(f"map_patch: orientation {orientation} of {instance} is not handled")
    return (x + flips[orientation][0], y + flips[orientation][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base layout")
    parser.add_argument("--revised", required=True, help="netlist synthesized from the revised RTL")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in function")
    parser.add_argument("--anchor", nargs="+", required=True, help="instances that the spares are taken near, * allowed")
    parser.add_argument("--skip", nargs="*", default=["scan_out*"], help="outputs not compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="mapping table to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros whose pins a spare is taken near")
    arguments = parser.parse_args()

    mapping = read_mapping(arguments.mapping)
    library = read_liberty(arguments.liberty)
    holds = {}
    for item in arguments.hold:
        port, level = item.split("=")
        holds[port] = MASK if level == "1" else 0

    # Read both netlists
    print(f"map_patch: reading {arguments.base}", flush=True)
    base_netlist = Netlist(arguments.base, arguments.top)
    base = Model(base_netlist, library, holds)
    print(f"map_patch: base: {len(base.gates)} gates, {len(base.registers)} registers", flush=True)
    revised_netlist = Netlist(arguments.revised, arguments.top)
    revised = Model(revised_netlist, library, holds)
    print(f"map_patch: revised {arguments.revised}: {len(revised.gates)} gates, {len(revised.registers)} registers",
          flush=True)
    places = read_placement(arguments.def_file)

    # Sample rare conditions more often
    # A biased register is 1 in a given share of the samples, so that a decode of many of them is seen in both
    # netlists often enough to be told from other nets and compared.
    bias = mapping["bias"]
    if bias:
        for key in sorted(bias):
            if not any(register_key(name) == key for name in base.registers):
                sys.exit(f"map_patch: biased register {key} is not in the base")
        apply_bias(base, bias)
        apply_bias(revised, bias)
        print(f"map_patch: {len(bias)} registers biased, both netlists evaluated again", flush=True)

    # Evaluate the definitions and signals on the registers' sampled states
    # The outputs of macros and partitions are named INSTANCE.PIN.
    names = {}
    for name in base.registers:
        key = register_key(name)
        names[key] = state_word(key, bias)
    for name, pins in base.sinks.items():
        for pin, net in pins.items():
            if base.driver.get(net) == (name, pin):
                names.setdefault(f"{name}.{pin}", base.value[net])
    for name, (text, where) in mapping["defines"].items():
        names[name] = evaluate(text, names, where)
    signal_levels = {}
    for name, (text, where) in mapping["signals"].items():
        signal_levels[name] = evaluate(text, names, where)

    # Locate the anchor
    patterns = [re.compile("^" + re.escape(item).replace(r"\*", ".*") + "$") for item in arguments.anchor]
    anchor_places = [place for name, place in places.items() if any(pattern.match(name) for pattern in patterns)]
    if not anchor_places:
        sys.exit(f"map_patch: no instance matches {' '.join(arguments.anchor)}")
    anchor = (sum(x for x, y in anchor_places) / len(anchor_places), sum(y for x, y in anchor_places) / len(anchor_places))
    print(f"map_patch: anchor {' '.join(arguments.anchor)}: {len(anchor_places)} instances around "
          f"({anchor[0]:.1f}, {anchor[1]:.1f}) um")

    def gap(place):
        return math.hypot(place[0] - anchor[0], place[1] - anchor[1])

    # Logic depth of each net of the base
    depth = defaultdict(int)
    for item in base.order:
        if isinstance(item, tuple):
            depth[item[1]] = depth[base.assigned[item[1]]]
            continue
        pins, outputs, compiled = base.gates[item]
        level = 1 + max((depth[net] for pin, net in pins.items() if pin not in outputs), default=0)
        for net in outputs.values():
            depth[net] = level

    # Gates behind each net, up to a register or a port
    behind = defaultdict(int)
    for item in reversed(base.order):
        if isinstance(item, tuple):
            source = base.assigned[item[1]]
            behind[source] = max(behind[source], behind[item[1]])
            continue
        pins, outputs, compiled = base.gates[item]
        level = 1 + max((behind[net] for net in outputs.values()), default=0)
        for pin, net in pins.items():
            if pin not in outputs:
                behind[net] = max(behind[net], level)

    # Find each signal's net
    # Of the nets that carry a signal, the shallowest is read, since the copies behind buffers arrive later,
    # and of those the one driven nearest the anchor. A signal marked near takes the nearest copy instead,
    # which keeps new loads off the root of a tree such as the reset's, and one marked quiet takes the copy
    # with the fewest gates behind it, which keeps a slow load off the copies that feed long paths. A split or rewired net must be the root of its copies,
    # since the change must reach every copy.
    by_level = defaultdict(list)
    for net, level in base.value.items():
        if net in base.ties or net.startswith("1'b") or level in (0, MASK):
            continue
        by_level[level].append(net)
    split_targets = {target for target, gate in mapping["splits"]}
    rewired = {output for output, pin_signal, gate in mapping["rewires"]}
    pin_signals = {pin_signal for output, pin_signal, gate in mapping["rewires"]}
    signal_nets = {}
    signal_roots = {}
    for name, level in signal_levels.items():
        nets = by_level.get(level, [])
        if not nets:
            sys.exit(f"map_patch: no net of the base carries {name} ({mapping['signals'][name][1]})")
        if name in pin_signals:
            continue
        if name in split_targets or name in rewired:
            roots = []
            for net in nets:
                driver = base.driver.get(net)
                inputs = []
                if driver and driver[0] in base.gates:
                    pins, outputs, compiled = base.gates[driver[0]]
                    inputs = [other for pin, other in pins.items() if pin not in outputs]
                if not any(other in nets for other in inputs):
                    roots.append(net)
            # Repair may copy the gate of a rewired signal, and each copy's root is then rewired alike.
            if len(roots) != 1 and not (name in rewired and name not in split_targets and roots):
                sys.exit(f"map_patch: split signal {name} has {len(roots)} root nets: {roots[:6]}")
            signal_nets[name] = roots[0]
            signal_roots[name] = sorted(roots)
        else:
            def rank(net):
                driver = base.driver.get(net)
                place = places.get(driver[0]) if driver else None
                distance = gap(place) if place else 1e9
                if mapping["choices"][name] == "near":
                    return (distance, depth[net], net)
                if mapping["choices"][name] == "quiet":
                    return (behind[net], distance, net)
                return (depth[net], distance, net)
            signal_nets[name] = min(nets, key=rank)
        print(f"map_patch: signal {name}: net {signal_nets[name]} at depth {depth[signal_nets[name]]} "
              f"({len(nets)} nets carry it)")

    # Find the rewired pins: the input of the signal's driver that carries the pin's signal
    rewire_pins = []
    for output, pin_signal, gate in mapping["rewires"]:
        for root in signal_roots[output]:
            driver = base.driver.get(root)
            if not driver or driver[0] not in base.gates:
                sys.exit(f"map_patch: the net of {output} has no gate as its driver")
            pins, outputs, compiled = base.gates[driver[0]]
            matching = [pin for pin, net in pins.items()
                        if pin not in outputs and base.value[net] == signal_levels[pin_signal]]
            if len(matching) != 1:
                sys.exit(f"map_patch: {len(matching)} inputs of {driver[0]} carry {pin_signal}")
            signal_nets.setdefault(pin_signal, pins[matching[0]])
            rewire_pins.append((driver[0], matching[0], pins[matching[0]], gate))
            print(f"map_patch: rewire {driver[0]}/{matching[0]} from {pin_signal} ({pins[matching[0]]}) to {gate}")

    # Find the register pins that a gate feeds instead of their A0 net
    register_instances = defaultdict(list)
    for name in base.registers:
        register_instances[register_key(name)].append(name)

    def register_pin(register, pin, where):
        instances = register_instances.get(register, [])
        if len(instances) != 1:
            sys.exit(f"map_patch: {where}: {len(instances)} registers of the base are {register}")
        pins = base.netlist.instances[instances[0]][1]
        if pin not in pins:
            sys.exit(f"map_patch: {where}: {instances[0]} has no pin {pin}")
        return instances[0], pins[pin]

    def buffered_root(net):
        """The net that a chain of buffers ending at this net starts from"""
        for step in range(64):
            driver = base.driver.get(net)
            if not driver or driver[0] not in base.gates:
                return net
            pins, outputs, compiled = base.gates[driver[0]]
            inputs = [pin for pin in pins if pin not in outputs]
            function = library[base_cell(base.netlist.instances[driver[0]][0])]["outputs"][driver[1]]
            if len(inputs) != 1 or function != inputs[0]:
                return net
            net = pins[inputs[0]]
        return net

    feed_pins = []
    fed_points = {}
    for register, pin, gate, where in mapping["feeds"]:
        instance, net = register_pin(register, pin, where)
        feed_pins.append((instance, pin, net, gate))
        fed_points[(register, pin)] = gate
        print(f"map_patch: feed {instance}/{pin} from {gate} instead of {net}")

    # Check that no net the patch reads lies behind a changed net, whose level the patch changes
    for target in split_targets | rewired:
        for root in signal_roots[target]:
            behind = base.fanout(root)
            for name, net in signal_nets.items():
                if name != target and net in behind:
                    sys.exit(f"map_patch: signal {name} ({net}) lies behind the split net {root}")

    # Free spares, by group
    free = defaultdict(list)
    for name, (cell, pins) in base_netlist.instances.items():
        match = re.match(r"^(spare_\d+)_([A-Za-z0-9]+)_\d+$", name)
        if not match:
            continue
        kind = library[base_cell(cell)]
        tied = all(re.match(r"^spare_\d+_tie_low$", net) for pin, net in pins.items()
                   if pin in kind["inputs"] and pin not in SCAN_PINS)
        if tied and name in places and name not in mapping["avoid"]:
            free[match.group(2)].append((gap(places[name]), name, match.group(1)))
    for cell in free:
        free[cell].sort()

    # Take each gate's spare from the nearest group that still has one of its type
    group_gaps = defaultdict(lambda: 1e9)
    for cell, items in free.items():
        for distance, name, group in items:
            group_gaps[group] = min(group_gaps[group], distance)
    chosen = {}
    cells_of = {}
    for name, gate in mapping["gates"].items():
        cells_of[name] = gate["cell"]
    for name in mapping["flops"]:
        cells_of[name] = "SDFHx1"
    # A gate may name its spare, to spread the pins of a crowded group
    named = {}
    for kind in ("gates", "flops"):
        for name, item in mapping[kind].items():
            if item["spare"]:
                named[name] = item["spare"]
    # A spare flop must hang on the clock of the register it stands for.
    clocks = {}
    base_drivers = cell_drivers(base_netlist, library)
    revised_drivers = cell_drivers(revised_netlist, library)
    for name, flop in mapping["flops"].items():
        found = [other for other in revised.registers if register_key(other) == flop["register"]]
        if len(found) != 1:
            sys.exit(f"map_patch: {flop['where']}: {len(found)} registers of the revised netlist are {flop['register']}")
        clock_pin = revised_netlist.instances[found[0]][1].get("CLK")
        clocks[name] = clock_root(revised_drivers, clock_pin)

    def fits(name, item):
        if name not in clocks:
            return True
        clock_pin = base_netlist.instances[item[1]][1].get("CLK")
        return clock_root(base_drivers, clock_pin) == clocks[name]

    for name, spare in named.items():
        picks = [item for item in free.get(cells_of[name], []) if item[1] == spare and fits(name, item)]
        if not picks:
            sys.exit(f"map_patch: {spare} is not a free {cells_of[name]} on the right clock for {name}")
        free[cells_of[name]].remove(picks[0])
        chosen[name] = picks[0]
    # A gate marked near a gate or signal takes the free spare nearest to that gate's spare or to the signal's
    # driver (port:NAME for a port's pin), and one marked near two takes the spare nearest to the middle of them.
    macros = read_macro_pins(arguments.lef) if arguments.lef else {}
    placed = read_orientations(arguments.def_file) if arguments.lef else {}

    port_places = None

    def place_of(token, where):
        nonlocal port_places
        if token.startswith("port:"):
            if port_places is None:
                port_places = read_port_places(arguments.def_file)
            if token[5:] not in port_places:
                sys.exit(f"map_patch: {where}: no port {token[5:]} in the DEF")
            return port_places[token[5:]]
        if token in chosen:
            return places[chosen[token][1]]
        if token in signal_nets:
            instance, pin = base.driver[signal_nets[token]]
            if instance in placed and placed[instance][0] in macros:
                return macro_pin_place(placed, macros, instance, pin)
            if instance in places:
                return places[instance]
        sys.exit(f"map_patch: {where}: {token} is neither a gate chosen before nor a placed signal")

    for name, cell in cells_of.items():
        if name in chosen:
            continue
        candidates = [item for item in free.get(cell, []) if fits(name, item)]
        if not candidates:
            sys.exit(f"map_patch: no free spare {cell} left for {name}")
        item = mapping["gates"].get(name) or mapping["flops"][name]
        if item["near"]:
            points = [place_of(token, item["where"]) for token in item["near"]]
            near = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            pick = min(candidates, key=lambda other: (math.hypot(places[other[1]][0] - near[0],
                                                                 places[other[1]][1] - near[1]), other[1]))
        else:
            pick = min(candidates, key=lambda item: (group_gaps[item[2]], item[0], item[1]))
        free[cell].remove(pick)
        chosen[name] = pick

    # Sources of the gate inputs
    def source(text, where):
        if text == "tie":
            return ("tie", "0")
        if text.startswith("old:"):
            signal = text[4:]
            if signal not in split_targets:
                sys.exit(f"map_patch: {where}: {signal} is not split")
            return ("old", signal_nets[signal])
        if text.startswith("pin:"):
            register, pin = text[4:].rsplit("/", 1)
            return ("net", register_pin(register, pin, where)[1])
        if text.startswith("root:"):
            register, pin = text[5:].rsplit("/", 1)
            return ("net", buffered_root(register_pin(register, pin, where)[1]))
        if text in cells_of:
            return ("gate", text)
        if text in signal_nets:
            return ("net", signal_nets[text])
        sys.exit(f"map_patch: {where}: {text} is neither a gate, a flop nor a signal")

    inputs = {}
    for name, gate in mapping["gates"].items():
        kind = library[gate["cell"]]
        if sorted(gate["pins"]) != sorted(kind["inputs"]):
            sys.exit(f"map_patch: {gate['where']}: {gate['cell']} has inputs {kind['inputs']}")
        inputs[name] = {pin: source(text, gate["where"]) for pin, text in gate["pins"].items()}
    for name, flop in mapping["flops"].items():
        if sorted(flop["pins"]) != ["D"]:
            sys.exit(f"map_patch: {flop['where']}: a spare flop takes D alone, scan stays as it is")
        inputs[name] = {"D": source(flop["pins"]["D"], flop["where"])}

    # Simulate the patched base
    levels = {}
    flop_states = {}
    for name, flop in mapping["flops"].items():
        flop_states[name] = state_word(flop["register"], bias)
        levels[name] = ~flop_states[name] & MASK

    def level_of(item, trail=()):
        kind, value = item
        if kind == "tie":
            return 0
        if kind in ("net", "old"):
            return base.value[value]
        if value in levels:
            return levels[value]
        if value in trail:
            sys.exit(f"map_patch: gates {list(trail)} form a loop")
        gate = mapping["gates"][value]
        kind_of = library[gate["cell"]]
        pins = {pin: level_of(inputs[value][pin], trail + (value,)) for pin in inputs[value]}
        output, function = next(iter(kind_of["outputs"].items()))
        compiled = eval("lambda v, MASK=MASK: " + expression(function))
        levels[value] = compiled(pins) & MASK
        return levels[value]

    for name in mapping["gates"]:
        level_of(("gate", name))
    overrides = {}
    for target, gate in mapping["splits"]:
        overrides[signal_nets[target]] = levels[gate]
    for instance, pin, old_net, gate in rewire_pins:
        pins, outputs, compiled = base.gates[instance]
        inputs_now = {other: base.value[net] for other, net in pins.items() if other not in outputs}
        inputs_now[pin] = levels[gate]
        for output, net in outputs.items():
            overrides[net] = compiled[output](inputs_now) & MASK
    trial = base.simulate(overrides)

    # Compare every register input, macro input and output with the revised netlist
    skipped = [re.compile("^" + re.escape(item).replace(r"\*", ".*") + "$") for item in arguments.skip]
    base_points = base.points()
    ports = dict(mapping["ports"])
    flop_keys = {flop["register"]: name for name, flop in mapping["flops"].items()}
    compared = 0
    differing = []
    for point, (owner, net) in sorted(revised.points().items()):
        key, pin = point
        if key == "port" and any(item.match(pin) for item in skipped):
            continue
        if key == "port" and pin in ports:
            mine = levels[ports[pin]]
        elif point in fed_points:
            mine = levels[fed_points[point]]
        elif key in flop_keys:
            mine = level_of(inputs[flop_keys[key]][pin]) if pin in inputs[flop_keys[key]] else None
        elif point in base_points:
            mine = trial[base_points[point][1]]
        else:
            sys.exit(f"map_patch: {key}/{pin} of the revised netlist is neither in the base nor in the mapping")
        compared += 1
        if mine is None or mine != revised.value[net]:
            differing.append(f"{key}/{pin}")
    print(f"map_patch: {compared} points compared with the revised netlist over {MASK.bit_length()} samples, "
          f"{len(differing)} differ")
    if differing:
        sys.exit(f"map_patch: the patched base differs from the revised netlist at {differing[:10]}")

    # Write the patch
    with open(arguments.out, "w") as handle:
        for target, gate in mapping["splits"]:
            handle.write(f"split {signal_nets[target]} {gate}\n")
        for name in cells_of:
            if name in mapping["gates"]:
                output = next(iter(library[cells_of[name]]["outputs"]))
                register = "-"
            else:
                output, register = "QN", mapping["flops"][name]["register"]
            pins = " ".join(f"{pin}={kind}:{value}" for pin, (kind, value) in sorted(inputs[name].items()))
            handle.write(f"gate {name} {cells_of[name]} {output} {register} {pins}\n")
            handle.write(f"spare {name} {chosen[name][1]}\n")
        for instance, pin, old_net, gate in rewire_pins:
            handle.write(f"rewire {instance} {pin} {old_net} gate:{gate}\n")
        for port, gate in mapping["ports"]:
            handle.write(f"rewire port {port} {port} gate:{gate}\n")
        for instance, pin, old_net, gate in feed_pins:
            handle.write(f"rewire {instance} {pin} {old_net} gate:{gate}\n")

    with open(arguments.table, "w") as handle:
        handle.write(f"{'gate':<16} {'cell':<8} {'spare':<22} {'group':<9} {'to anchor':>9}  inputs\n")
        for name in cells_of:
            distance, spare, group = chosen[name]
            pins = " ".join(f"{pin}={value}" for pin, (kind, value) in sorted(inputs[name].items()))
            handle.write(f"{name:<16} {cells_of[name]:<8} {spare:<22} {group:<9} {distance:7.1f} um  {pins}\n")
    counts = defaultdict(int)
    for name, cell in cells_of.items():
        counts[cell] += 1
    groups = sorted({group for distance, spare, group in chosen.values()})
    print(f"map_patch: {len(cells_of)} spares ({', '.join(f'{n} {c}' for c, n in sorted(counts.items()))}) "
          f"in {', '.join(groups)}, written to {arguments.out}")
    print(open(arguments.table).read(), end="")


if __name__ == "__main__":
    main()
