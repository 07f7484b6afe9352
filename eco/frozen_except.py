#!/usr/bin/env python3
"""Frozen exceptions of a metal-only revision"""

import argparse
import os
import sys
import time
import traceback
from collections import Counter, defaultdict

HELD = ("V0", "M1")
LANDING_VIA = "VIA12"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def uncommented(line):
    quoted = False
    for index, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:index].strip()
    return line.strip()


# Read the LEFs
# Only layer types, via shapes, macro outlines and pin shapes are kept.
class Library:
    def __init__(self):
        self.layer_type = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        stack = []
        macro = pin = layer = via = None
        in_port = False
        for number, raw in enumerate(lines, 1):
            text = uncommented(raw)
            words = text.replace(";", " ;").split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            if not stack:
                if keyword == "END" and words[1:2] == ["LIBRARY"]:
                    break
                if text.endswith(";"):
                    continue
                name = words[1] if len(words) > 1 else keyword
                stack.append((keyword, name))
                if keyword == "LAYER":
                    layer = name
                elif keyword == "VIA":
                    via = {"layers": [], "rects": defaultdict(list)}
                    self.vias[name] = via
                elif keyword == "MACRO":
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    self.macros[name] = macro
                continue

            kind, name = stack[0]
            if keyword == "END" and len(stack) == 1 and words[1:2] == [name]:
                stack.pop()
                layer = via = macro = None
                continue

            if kind == "LAYER" and keyword == "TYPE":
                self.layer_type[layer] = words[1]
            elif kind == "VIA":
                if keyword == "LAYER":
                    via["layers"].append(words[1])
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    via["rects"][via["layers"][-1]].append(tuple(float(value) for value in values[:4]))
                elif keyword not in ("RESISTANCE",):
                    raise ParseError(f"{where}: via statement {keyword} is not read")
            elif kind == "MACRO":
                if len(stack) == 1:
                    if keyword == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif keyword in ("PIN", "OBS"):
                        stack.append((keyword, words[1] if keyword == "PIN" else "OBS"))
                        pin = None
                        if keyword == "PIN":
                            pin = defaultdict(list)
                            macro["pins"][words[1]] = pin
                    continue
                top_kind, top_name = stack[-1]
                if keyword == "END" and (top_kind == "OBS" or words[1:2] == [top_name]) and not in_port:
                    stack.pop()
                    pin = None
                    continue
                if top_kind != "PIN":
                    continue
                if keyword == "PORT":
                    in_port = True
                elif keyword == "END" and in_port:
                    in_port = False
                elif in_port and keyword == "LAYER":
                    layer = words[1]
                elif in_port and keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    pin[layer].append(tuple(float(value) for value in values[:4]))
                elif in_port and layer in HELD and keyword not in ("CLASS", "WIDTH"):
                    raise ParseError(f"{where}: pin shape {keyword} on {layer} is not read")

        if stack:
            raise ParseError(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")

    def routing_layers(self, layers):
        return [name for name in layers if self.layer_type.get(name) == "ROUTING"]


# Read a DEF
class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.vias = {}
        self.ndr_width = {}
        self.instances = {}
        self.nets = {}
        self.special = {}
        self.connections = {}
        self.read()

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            return self.library.vias[name]["layers"]
        raise ParseError(f"{self.path}: via {name} is defined in neither the DEF nor the LEFs")

    def read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                        section = words[0]
                    continue
                if text.startswith("END ") and text.split()[1] == section and not statement:
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if section in ("NETS", "SPECIALNETS", "COMPONENTS", "VIAS", "NONDEFAULTRULES"):
                    getattr(self, "read_" + section.lower())(words, number)
        if statement or section:
            raise ParseError(f"{self.path}: ends inside {section}")
        if self.units is None:
            raise ParseError(f"{self.path}: no UNITS")

    def read_vias(self, words, number):
        name = words[1]
        layers = []
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYERS":
                layers += words[index + 2:index + 5]
            elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                layer = words[index + 2]
                if layer == "MASK":
                    layer = words[index + 4]
                if layer not in layers:
                    layers.append(layer)
            index += 1
        if not layers:
            raise ParseError(f"{self.path}:{number}: via {name} has no layers")
        self.vias[name] = layers

    def read_nondefaultrules(self, words, number):
        name = words[1]
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                self.ndr_width[(name, words[index + 1])] = int(words[index + 3])

    def read_components(self, words, number):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(":
                    raise ParseError(f"{self.path}:{number}: component {name} placement is not read")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.instances[name] = (master, place)

    # Split a net into its connections and its wiring
    def read_nets(self, words, number):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        self.connections[name] = connections
        ndr = None
        items = Counter()
        while index < len(words):
            if words[index] != "+":
                if words[index] == ";":
                    break
                raise ParseError(f"{self.path}:{number}: net {name}: {words[index]} is not read")
            keyword = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.read_wiring(name, words[index + 2:end], ndr, items, number)
            elif keyword == "NONDEFAULTRULE":
                ndr = words[index + 2]
            elif keyword not in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "PATTERN", "ORIGINAL", "FIXEDBUMP"):
                raise ParseError(f"{self.path}:{number}: net {name}: + {keyword} is not read")
            index = end
        self.nets[name] = items

    # Walk the paths of a regular net and keep what lies on V0 and M1
    # A via moves the path to its other routing layer, and * repeats the last coordinate.
    def read_wiring(self, net, words, ndr, items, number):
        paths = []
        for word in words:
            if word == "NEW" or not paths:
                paths.append([])
                if word == "NEW":
                    continue
            paths[-1].append(word)
        for path in paths:
            layer = path[0]
            position = 1
            width_tag = ""
            mask = ""
            last = None
            while position < len(path):
                word = path[position]
                if word == "TAPER":
                    width_tag = "TAPER"
                    position += 1
                elif word in ("TAPERRULE", "STYLE"):
                    width_tag = f"{word} {path[position + 1]}"
                    position += 2
                elif word == "MASK":
                    mask = path[position + 1]
                    position += 2
                elif word == "(":
                    close = path.index(")", position)
                    values = path[position + 1:close]
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    extension = values[2] if len(values) > 2 else "-"
                    point = (x, y, extension)
                    if last is not None and layer in HELD:
                        width = self.ndr_width.get((ndr, layer), "") if ndr else ""
                        ends = sorted([last, point])
                        items[("wire", layer, *ends[0], *ends[1], width_tag or str(width), mask)] += 1
                    last = point
                    mask = ""
                    position = close + 1
                elif word == "VIRTUAL":
                    close = path.index(")", position)
                    values = path[position + 2:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y, "-")
                    position = close + 1
                elif word == "RECT":
                    if last is None:
                        raise ParseError(f"{self.path}:{number}: net {net}: RECT before any point")
                    close = path.index(")", position)
                    delta = [int(value) for value in path[position + 2:close]]
                    if layer in HELD:
                        items[("rect", layer, last[0] + delta[0], last[1] + delta[1],
                               last[0] + delta[2], last[1] + delta[3], mask)] += 1
                    mask = ""
                    position = close + 1
                else:
                    layers = self.via_layers(word)
                    orient = "N"
                    if position + 1 < len(path) and path[position + 1] in ORIENTS:
                        orient = path[position + 1]
                        position += 1
                    if last is None:
                        raise ParseError(f"{self.path}:{number}: net {net}: via {word} before any point")
                    if any(name in HELD for name in layers):
                        items[("via", word, last[0], last[1], orient, mask)] += 1
                    routing = self.library.routing_layers(layers) or layers
                    layer = routing[-1] if layer == routing[0] else routing[0]
                    mask = ""
                    position += 1

    # Special nets are compared path by path as written
    # Power wiring is not expected to change at all, so any rewrite of a held path counts.
    def read_specialnets(self, words, number):
        name = words[1]
        items = Counter()
        held_vias = None
        chunk = []

        def close_chunk():
            nonlocal held_vias
            if not chunk:
                return
            if held_vias is None:
                held_vias = {via for via in set(self.vias) | set(self.library.vias)
                             if any(layer in HELD for layer in self.via_layers(via))}
            if any(word in HELD or word in held_vias for word in chunk):
                items[" ".join(chunk)] += 1
            chunk.clear()

        wiring = False
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in (
                    "ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
                close_chunk()
                wiring = True
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SOURCE", "WEIGHT",
                                                                              "PROPERTY", "VOLTAGE", "ORIGINAL",
                                                                              "PATTERN", "ESTCAP", "FIXEDBUMP"):
                close_chunk()
                wiring = False
            elif word == "NEW":
                close_chunk()
                continue
            if wiring and word != ";":
                chunk.append(word)
        close_chunk()
        self.special[name] = items


# Rectangles
# DEF places a cell by the lower left corner of its turned outline.
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
         "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


def turn(x, y, orient):
    a, b, c, d = TURNS[orient]
    return a * x + b * y, c * x + d * y


def transform_rect(rect, orient, width, height):
    corners = [turn(x, y, orient) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    outline = [turn(x, y, orient) for x, y in ((0, 0), (width, height))]
    shift = (min(point[0] for point in outline), min(point[1] for point in outline))
    xs = sorted(point[0] - shift[0] for point in corners)
    ys = sorted(point[1] - shift[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def covered(box, rects):
    """True if the union of rects holds box"""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {value for rect in rects for value in (rect[0], rect[2]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for rect in rects for value in (rect[1], rect[3]) if y1 < value < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                return False
    return True


# Pin and via shapes in DEF units
class Geometry:
    def __init__(self, library, units):
        self.library = library
        self.units = units

    def scale(self, value):
        return round(value * self.units)

    def pin_rects(self, design, instance, pin, layer="M1"):
        master, place = design.instances.get(instance, (None, None))
        if master is None or place is None or master not in self.library.macros:
            return None
        macro = self.library.macros[master]
        if pin not in macro["pins"] or macro["size"] is None:
            return None
        x, y, orient = place
        width, height = (self.scale(value) for value in macro["size"])
        origin = tuple(self.scale(value) for value in macro["origin"])
        rects = []
        for rect in macro["pins"][pin].get(layer, []):
            local = tuple(self.scale(value) + origin[index % 2] for index, value in enumerate(rect))
            box = transform_rect(local, orient, width, height)
            rects.append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        return rects

    def via_rects(self, via, x, y, orient, layer="M1"):
        shapes = self.library.vias.get(via, {"rects": {}})["rects"].get(layer, [])
        rects = []
        for rect in shapes:
            local = tuple(self.scale(value) for value in rect)
            box = transform_rect(local, orient, 0, 0)
            rects.append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        return rects


def micron(value, units):
    return f"{value / units:.3f}"


def describe(item, units):
    kind = item[0]
    if kind == "via":
        return f"{item[1]} at {micron(item[2], units)} {micron(item[3], units)}"
    if kind == "wire":
        return (f"{item[1]} wire {micron(item[2], units)} {micron(item[3], units)} to "
                f"{micron(item[5], units)} {micron(item[6], units)}")
    if kind == "rect":
        return (f"{item[1]} rect {micron(item[2], units)} {micron(item[3], units)} "
                f"{micron(item[4], units)} {micron(item[5], units)}")
    return str(item)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Nets of a metal-only revision whose only V0 and M1 change "
                                                 "is new VIA12 landings inside cell pins")
    parser.add_argument("--level", required=True)
    parser.add_argument("--a0", required=True, help="DEF of the frozen start")
    parser.add_argument("--b0", required=True, help="DEF of the revision")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--toml", required=True, help="TOML with [frozen] except")
    parser.add_argument("--landings", required=True, help="landings report")
    return parser.parse_args()


# Spell a net as the sign-off command does
# It drops DEF escapes and joins levels with dots. Only * is special in its patterns, and a name also stands for
# every bit of a bus of that name.
def plain(name):
    return name.replace("\\", "").replace("/", ".")


def bus_bases(names):
    bases = set()
    for name in names:
        base = name
        while base.endswith("]") and "[" in base and base[base.rindex("[") + 1:-1].isdigit():
            base = base[:base.rindex("[")]
            bases.add(base)
    return bases


def main():
    arguments = parse_arguments()
    start = time.time()
    say(f"frozen except {arguments.level}: {arguments.b0} against {arguments.a0}")

    # Read the LEFs and both DEFs
    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        for name in HELD + (LANDING_VIA,):
            if name not in library.layer_type and name not in library.vias:
                raise ParseError(f"{name} is in none of the LEFs")
        say(f"LEFs: {len(arguments.lef)} files, {len(library.macros)} macros, {len(library.vias)} vias")
        designs = []
        for label, path in (("A0", arguments.a0), ("B0", arguments.b0)):
            design = Design(path, library)
            if not design.nets:
                raise ParseError(f"{path} has no nets")
            designs.append(design)
            say(f"{label}: {len(design.nets)} nets, {len(design.special)} special nets, "
                f"{len(design.instances)} instances ({time.time() - start:.0f} s)")
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        say(f"frozen except {arguments.level}: FAIL, input not read: {error}")
        return 2
    a0, b0 = designs
    if a0.units != b0.units:
        say(f"frozen except {arguments.level}: FAIL, DEF units differ ({a0.units}, {b0.units})")
        return 2
    units = b0.units
    geometry = Geometry(library, units)

    def landing_pin(design, name, item):
        enclosure = geometry.via_rects(item[1], item[2], item[3], item[4])
        for instance, pin in design.connections.get(name, []):
            if instance == "PIN" or a0.instances.get(instance) != b0.instances.get(instance):
                continue
            rects = geometry.pin_rects(design, instance, pin)
            if rects and all(covered(box, rects) for box in enclosure):
                return instance, pin
        return None

    # Gather every held shape of each side
    # A net's name is no part of the mask. A shape that the other side has at the same place, on whatever net,
    # is therefore no change, as in the sign-off command's frozen check.
    shapes = []
    for design in (a0, b0):
        every = set()
        for items in design.nets.values():
            every.update(items)
        shapes.append(every)

    # Sort each net's differences
    problems = []
    landings = []
    lifts = []
    handed = []
    excepted = []
    arrivals = []
    lifted = Counter()
    for name in sorted(set(a0.nets) | set(b0.nets)):
        before = a0.nets.get(name, Counter())
        after = b0.nets.get(name, Counter())
        net_problems = []
        net_landings = []
        net_lifts = []
        for item in sorted((before - after).elements()):
            if item in shapes[1]:
                handed.append((name, "to", item))
                continue
            text = f"{name}: {describe(item, units)} removed"
            if item[0] == "via" and item[1] == LANDING_VIA:
                found = landing_pin(a0, name, item)
                if found is None:
                    text += ", outside the net's A0 pins"
                    lifted["outside the net's A0 pins"] += 1
                else:
                    still = "still on the net" if found in b0.connections.get(name, []) else "now off the net"
                    lifted[f"from a pin {still}"] += 1
                    net_lifts.append((name, found[0], a0.instances[found[0]][0], found[1], item, still))
                    continue
            net_problems.append(text)
        for item in sorted((after - before).elements()):
            if item in shapes[0]:
                handed.append((name, "from", item))
                continue
            if item[0] != "via" or item[1] != LANDING_VIA:
                net_problems.append(f"{name}: {describe(item, units)} new")
                continue
            found = landing_pin(b0, name, item)
            if found is None:
                net_problems.append(f"{name}: {describe(item, units)} new, outside every M1 pin of the net's cells")
                arrivals.append((name, None, None))
            else:
                net_landings.append((name, found[0], b0.instances[found[0]][0], found[1], item))
                arrivals.append((name, b0.instances[found[0]][0], found[1]))
        problems += net_problems
        if (net_landings or net_lifts) and not net_problems:
            excepted.append(name)
            landings += net_landings
            lifts += net_lifts

    # Keep each listed name to its own net
    bases = bus_bases(plain(name) for name in set(a0.nets) | set(b0.nets))
    for name in list(excepted):
        if "*" in name or '"' in name or plain(name) in bases:
            problems.append(f"{name}: its name would also cover other nets in the sign-off command's except")
            excepted.remove(name)
            landings = [landing for landing in landings if landing[0] != name]
            lifts = [lift for lift in lifts if lift[0] != name]

    # Compare the special nets
    for name in sorted(set(a0.special) | set(b0.special)):
        before = a0.special.get(name, Counter())
        after = b0.special.get(name, Counter())
        for text in sorted((before - after).elements()):
            problems.append(f"{name} (special): removed {text}")
        for text in sorted((after - before).elements()):
            problems.append(f"{name} (special): new {text}")

    # Compare the landings on each rewired pin
    # A pin whose net changed is followed from its A0 net's VIA12 to its B0 net's VIA12.
    def pin_nets(design):
        nets = {}
        for name, connections in design.connections.items():
            for connection in connections:
                nets[connection] = name
        return nets

    def landings_on(design, name, instance, pin):
        rects = geometry.pin_rects(design, instance, pin)
        found = []
        for item in design.nets.get(name, ()):
            if rects and item[0] == "via" and item[1] == LANDING_VIA and all(
                    covered(box, rects) for box in geometry.via_rects(item[1], item[2], item[3], item[4])):
                found.append((item[2], item[3]))
        return sorted(found)

    def tied(name):
        return any(a0.instances.get(instance, ("",))[0].startswith("TIE") for instance, _ in a0.connections[name])

    nets_before, nets_after = pin_nets(a0), pin_nets(b0)
    rewired = []
    for connection in sorted(set(nets_before) & set(nets_after)):
        if connection[0] == "PIN" or nets_before[connection] == nets_after[connection]:
            continue
        old = landings_on(a0, nets_before[connection], *connection)
        new = landings_on(b0, nets_after[connection], *connection)
        verdict = "same place" if old and old == new else "no VIA12" if not old and not new else \
            "elsewhere" if old and new else "one side"
        source = "tie" if tied(nets_before[connection]) else "logic"
        rewired.append((connection, source, nets_before[connection], old, nets_after[connection], new, verdict))
    places = Counter((row[1], row[-1]) for row in rewired)
    counts = "; ".join(f"{source} {sum(n for (kind, _), n in places.items() if kind == source)}: " + ", ".join(
        f"{verdict} {n}" for (kind, verdict), n in sorted(places.items()) if kind == source)
        for source in ("tie", "logic") if any(kind == source for kind, _ in places))

    # Write the landings report
    os.makedirs(os.path.dirname(os.path.abspath(arguments.landings)), exist_ok=True)

    def places_text(points):
        return ", ".join(f"{micron(x, units)} {micron(y, units)}" for x, y in points) or "none"

    with open(arguments.landings, "w") as handle:
        write = handle.write
        write(f"New VIA12 landings of {arguments.level}: B0 {arguments.b0} against A0 {arguments.a0}\n\n")
        write(f"Excepted nets: {len(excepted)}, with {len(landings)} new VIA12s and {len(lifts)} removed, each "
              "with its M1 enclosure inside the pin\n\n")
        write(f"{'Net':32s} {'Instance':34s} {'Master':26s} {'Pin':5s} {'X um':>8s} {'Y um':>8s}  Verdict\n")
        for name, instance, master, pin, item in landings:
            write(f"{name:32s} {instance:34s} {master:26s} {pin:5s} {micron(item[2], units):>8s} "
                  f"{micron(item[3], units):>8s}  new, inside\n")
        for name, instance, master, pin, item, still in lifts:
            write(f"{name:32s} {instance:34s} {master:26s} {pin:5s} {micron(item[2], units):>8s} "
                  f"{micron(item[3], units):>8s}  removed, was inside, pin {still}\n")
        listed = set(excepted)
        table = defaultdict(lambda: [0, 0])
        for name, master, pin in arrivals:
            table[(master or "outside every pin", pin or "")][0 if name in listed else 1] += 1
        write(f"\nEvery new VIA12: {len(arrivals)}, inside a pin of a cell on its net "
              f"{sum(1 for _, master, _ in arrivals if master)}\n\n")
        write(f"{'Master':26s} {'Pin':5s} {'Listed nets':>11s} {'Other nets':>10s}\n")
        for (master, pin), (on_listed, on_other) in sorted(table.items()):
            write(f"{master:26s} {pin:5s} {on_listed:11d} {on_other:10d}\n")
        write(f"\nVIA12s gone: {sum(lifted.values())}"
              + "".join(f", {count} {kind}" for kind, count in sorted(lifted.items())) + "\n")

        write(f"\nRewired pins by their A0 source: {counts or 'none'}\n\n")
        write(f"{'Pin':40s} {'A0 source':9s} {'A0 net':28s} {'A0 VIA12':18s} {'B0 net':32s} {'B0 VIA12':18s} "
              "Landing\n")
        for connection, source, old_net, old, new_net, new, verdict in rewired:
            write(f"{connection[0] + '/' + connection[1]:40s} {source:9s} {old_net:28s} {places_text(old):18s} "
                  f"{new_net:32s} {places_text(new):18s} {verdict}\n")

        write(f"\nShapes that moved between nets at the same place: {len(handed)}\n")
        for name, direction, item in handed:
            write(f"  {name}: {describe(item, units)}, {'taken over from' if direction == 'from' else 'left to'} "
                  "another net\n")
        write(f"\nOther changes on V0 and M1: {len(problems)}\n")
        for problem in problems:
            write(f"  {problem}\n")
    say(f"landings: {len(landings)} new and {len(lifts)} removed on {len(excepted)} nets; rewired pins by A0 source: {counts or 'none'}")
    say(f"report {arguments.landings}")

    # Write the exceptions
    # Each net carries its landings as a comment, so a landing that moves shows in a comparison of two lists.
    by_net = defaultdict(list)
    for name, instance, master, pin, item in landings:
        by_net[name].append(f"{instance}/{pin} at {micron(item[2], units)} {micron(item[3], units)}")
    for name, instance, master, pin, item, still in lifts:
        by_net[name].append(f"{instance}/{pin} removed at {micron(item[2], units)} {micron(item[3], units)}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.toml)), exist_ok=True)
    with open(arguments.toml, "w") as handle:
        handle.write("# Generated by eco/frozen_except.py, do not edit: run make frozen-except-update\n")
        handle.write(f"# Nets of {arguments.level} whose only V0 and M1 changes from A0 are VIA12s added or removed, "
                     "each with its M1\n# enclosure inside an M1 pin of a cell on the net\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in excepted:
            handle.write(f'  "{plain(name)}",  # {", ".join(by_net[name])}\n')
        handle.write("]\n")

    if problems:
        say(f"frozen except {arguments.level}: {len(problems)} other changes on V0 and M1")
        for problem in problems[:20]:
            say(f"  {problem}")
        if len(problems) > 20:
            say(f"  and {len(problems) - 20} more in {arguments.landings}")
        say(f"frozen except {arguments.level}: FAIL, {len(excepted)} nets listed ({time.time() - start:.0f} s)")
        return 1
    say(f"frozen except {arguments.level}: PASS, {len(excepted)} nets listed ({time.time() - start:.0f} s)")
    return 0


# Exit 2 on a crash as well, so that no list is taken from a half-done run
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
