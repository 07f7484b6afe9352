# Layout XOR through M1

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as pya

# Layer groups by the kit's layer names
# Every name in the kit's map must fall in one group, so a layer added to the kit stops the run until it is placed.
THROUGH_M1 = {
    "well", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect", "sdt", "lvt", "slvt", "sramvt",
    "sramdrc", "p_sub", "lig", "lisd", "v0", "m1", "boundary", "text", "comp", "diearea",
}
ABOVE_M1 = re.compile(r"^(m([2-9]|1[0-9])|v([1-9]|1[0-9]))$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="XOR of two layouts on every layer through M1")
    parser.add_argument("--level", required=True, help="top cell name that both layouts must have")
    parser.add_argument("--a0", help="reference GDS")
    parser.add_argument("--b0", required=True, help="revised GDS")
    parser.add_argument("--lyp", help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", help="the kit's KLayout technology, for its DEF layer map")
    parser.add_argument("--flow-layer", action="append", default=[],
                        help="LAYER/DATATYPE=description of a layer that the flow writes outside the kit's map")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", help="folder for LEVEL.rpt and LEVEL.summary")
    parser.add_argument("--spoil", choices=["moved", "added"],
                        help="write a copy of --b0 with one M1 shape moved off its place or added apart, and stop")
    parser.add_argument("--copy", help="the spoiled copy")
    parser.add_argument("--m1", default="19/0", help="M1 drawing layer of the spoiled copy")
    arguments = parser.parse_args()
    needed = ["copy"] if arguments.spoil else ["a0", "lyp", "lyt", "out"]
    missing = [name for name in needed if getattr(arguments, name) is None]
    if missing:
        parser.error("needs " + ", ".join(f"--{name}" for name in missing))
    return arguments


# Read the kit's layer map
# The layer properties give most names. The technology's DEF map adds the die area and the V0 label layer, which the
# properties leave unnamed or out.
def read_layer_map(lyp_path, lyt_path):
    layers = {}
    for entry in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if words and words[-1].lower() in PURPOSES:
            words = words[:-1]
        if words:
            layers[key] = ("".join(words), os.path.basename(lyp_path))

    text = open(lyt_path).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        if key not in layers:
            layers[key] = (name.split(".")[0], os.path.basename(lyt_path))
    if not layers:
        raise RuntimeError(f"no layers read from {lyp_path} and {lyt_path}")
    return layers


def is_m1(name):
    return name.lower() == "m1"


def group_of(name):
    if name.lower() in THROUGH_M1:
        return "through M1"
    if ABOVE_M1.match(name.lower()):
        return "above M1"
    return None


class InputError(Exception):
    pass


def read_layout(path, label):
    if not os.path.isfile(path):
        raise InputError(f"{label} layout {path} does not exist")
    layout = pya.Layout()
    layout.read(path)
    return layout


# Count the flat shapes of every layer
# Each cell's shapes are weighed by the cell's flat placements under the top, texts and paths included.
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(
            count * layout.cell(cell_index).shapes(layer).size() for cell_index, count in placements.items())
    return counts


# Compare one layer
# Polygons are compared by the XOR of the merged layers in deep mode, texts by string and place.
def compare_layer(key, layouts, tops, store):
    regions = []
    texts = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(pya.Region())
            texts.append(set())
            continue
        regions.append(pya.Region(top.begin_shapes_rec(index), store))
        labels = set()
        if any(True for cell in layout.each_cell() for _ in cell.shapes(index).each(pya.Shapes.STexts)):
            labels = {(text.string, text.x, text.y) for text in pya.Texts(top.begin_shapes_rec(index)).each()}
        texts.append(labels)
    return (regions[0] ^ regions[1]).count(), len(texts[0] ^ texts[1])


# Place the M1 shapes that B0 adds
# Shapes are taken one by one, flat and unmerged, so a new via enclosure counts even where it lies on a pin.
def new_shapes(key, layouts, tops):
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(*key)
        region = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
        region.merged_semantics = False
        regions.append(region)
    added = regions[1].not_in(regions[0])
    gone = regions[0].not_in(regions[1])
    reference = regions[0].dup()
    reference.merged_semantics = True
    outside = added.not_inside(reference.merged())
    return added.count(), gone.count(), [polygon.bbox() for polygon in outside.each()]


# Write a spoiled copy of B0
# A moved shape is the M1 enclosure of one VIA12 placed in the top, shifted onto bare ground, with the via's
# other shapes left where they were. An added shape is a box of the same size on bare ground.
def spoil(arguments):
    layout = read_layout(arguments.b0, "B0")
    top = layout.cell(arguments.level)
    if top is None:
        raise InputError(f"{arguments.b0} has no cell {arguments.level}")
    found = re.match(r"^(\d+)/(\d+)$", arguments.m1)
    m1 = layout.find_layer(int(found.group(1)), int(found.group(2))) if found else None
    if m1 is None:
        raise InputError(f"{arguments.b0} has no layer {arguments.m1}")
    pitch = round(0.036 / layout.dbu)
    clearance = round(0.036 / layout.dbu)

    def bare(box):
        return top.begin_shapes_rec_touching(m1, box.enlarged(clearance, clearance)).at_end()

    vias = {cell.cell_index() for cell in layout.each_cell()
            if "VIA12" in cell.name.upper() and cell.shapes(m1).size() == 1}
    for instance in top.each_inst():
        if instance.cell_index not in vias or instance.is_regular_array():
            continue
        cell = layout.cell(instance.cell_index)
        enclosure = next(cell.shapes(m1).each()).bbox().transformed(instance.trans)
        break
    else:
        raise InputError(f"{arguments.b0} places no VIA12 in {arguments.level}")

    # Find bare ground near the via
    place = None
    for step in range(1, 400):
        for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
            candidate = enclosure.moved(dx * pitch, dy * pitch)
            if bare(candidate):
                place = candidate
                break
        if place:
            break
    if place is None:
        raise InputError("no bare M1 ground found within 14 um of the first VIA12")

    if arguments.spoil == "moved":
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                copy = top.shapes(layer).insert(shape, instance.trans)
                if layer == m1:
                    copy.box = place
        instance.delete()
        change = (f"moved the M1 enclosure of {cell.name} at {enclosure.center().x * layout.dbu:.3f} "
                    f"{enclosure.center().y * layout.dbu:.3f} um to {place.center().x * layout.dbu:.3f} "
                    f"{place.center().y * layout.dbu:.3f} um")
    else:
        top.shapes(m1).insert(place)
        change = (f"added an M1 box {place.width() * layout.dbu:.3f} by {place.height() * layout.dbu:.3f} um at "
                    f"{place.center().x * layout.dbu:.3f} {place.center().y * layout.dbu:.3f} um, with no M1 within "
                    f"{clearance * layout.dbu:.3f} um")
    layout.write(arguments.copy)
    print(f"spoil {arguments.spoil}: {change}; wrote {arguments.copy}", flush=True)
    return 0


def main():
    arguments = parse_arguments()
    if arguments.spoil:
        try:
            return spoil(arguments)
        except (InputError, RuntimeError, OSError) as error:
            print(f"spoil {arguments.spoil}: FAIL, {error}", flush=True)
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, f"{arguments.level}.rpt")
    summary_path = os.path.join(arguments.out, f"{arguments.level}.summary")
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict, detail, runtime):
        say(f"XOR {arguments.level}: {verdict}" + (f" ({detail})" if detail else ""))
        with open(report_path, "w") as file:
            file.write("\n".join(lines) + "\n")
        with open(summary_path, "w") as file:
            file.write(f"{arguments.level:10s} {verdict:5s} {runtime:7.1f} s  {detail or 'no change'}\n")
        return 0 if verdict == "PASS" else 1

    start = time.time()
    say(f"XOR through M1: {arguments.level}")
    say(f"A0 {arguments.a0}")
    say(f"B0 {arguments.b0}")

    # Read the map and both layouts
    try:
        kit_layers = read_layer_map(arguments.lyp, arguments.lyt)
        flow_layers = {}
        for item in arguments.flow_layer:
            found = re.match(r"^(\d+)/(\d+)=(.+)$", item)
            if not found:
                raise InputError(f"flow layer {item} is not LAYER/DATATYPE=description")
            flow_layers[(int(found.group(1)), int(found.group(2)))] = found.group(3)
        unplaced = sorted(f"{name} {key[0]}/{key[1]}" for key, (name, _) in kit_layers.items() if not group_of(name))
        if unplaced:
            raise InputError(f"the layer map names layers in no group: {', '.join(unplaced)}")
        layouts = [read_layout(arguments.a0, "A0"), read_layout(arguments.b0, "B0")]
    except (InputError, RuntimeError, OSError) as error:
        say(f"error: {error}")
        return finish("FAIL", str(error), time.time() - start)
    read_time = time.time() - start
    say(f"layer map {arguments.lyp} and {arguments.lyt}: {len(kit_layers)} layers")

    # Check the top cells and units
    problems = []
    tops = []
    for label, layout in zip(("A0", "B0"), layouts):
        names = [cell.name for cell in layout.top_cells()]
        if names != [arguments.level]:
            problems.append(f"{label} top cells are {', '.join(names) or 'none'}, not {arguments.level}")
        tops.append(layout.cell(arguments.level))
    if layouts[0].dbu != layouts[1].dbu:
        problems.append(f"database units differ, {layouts[0].dbu} and {layouts[1].dbu} um")

    # Check every layer drawn is known
    drawn = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    unknown = sorted(key for key in drawn if key not in kit_layers and key not in flow_layers)
    if unknown:
        problems.append("layers in neither the kit's map nor the flow's list: "
                        + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    if problems or None in tops:
        for problem in problems:
            say(f"error: {problem}")
        return finish("FAIL", "; ".join(problems), time.time() - start)

    # Count the shapes of both sides
    counts = [flat_counts(layout, top) for layout, top in zip(layouts, tops)]

    # XOR every layer of the kit's through-M1 group and every layer drawn
    store = pya.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted(set(key for key, (name, _) in kit_layers.items() if group_of(name) == "through M1") | drawn)
    say(f"top cell {arguments.level} in both, dbu {layouts[0].dbu} um, deep mode with {arguments.threads} threads")
    say("")
    say(f"{'Layer':18s} {'GDS':8s} {'Group':11s} {'A0 shapes':>11s} {'B0 shapes':>11s} {'XOR shapes':>11s}  Verdict")
    failed = []
    changed = []
    noted = []
    placed = []
    xor_start = time.time()
    for key in keys:
        if key in kit_layers:
            name, _ = kit_layers[key]
            group = group_of(name)
        else:
            name, group = flow_layers[key], "flow"
        difference, labels = compare_layer(key, layouts, tops, store)
        label = f"{key[0]}/{key[1]}"
        shapes = [side.get(key, 0) for side in counts]
        if group == "through M1":
            if difference or labels:
                verdict = "FAIL, changed"
                failed.append(f"{name} {label}: XOR {difference} shapes, {labels} labels")
            elif shapes[0] != shapes[1]:
                verdict = f"same mask, {shapes[1] - shapes[0]:+d} shapes"
            else:
                verdict = "same"
        elif difference or labels:
            verdict = "changed"
            (changed if group == "above M1" else noted).append(f"{name} {label}: {difference + labels}")
        else:
            verdict = "same"
        say(f"{name[:18]:18s} {label:8s} {group:11s} {shapes[0]:11d} {shapes[1]:11d} {difference + labels:11d}  "
            f"{verdict}")

        # Check that each new M1 shape lies on A0's M1
        if group == "through M1" and is_m1(name) and (shapes[0] or shapes[1]):
            added, gone, outside = new_shapes(key, layouts, tops)
            placed.append(f"{name} {label}: {added} shapes new in B0, {gone} gone from A0, "
                          f"{len(outside)} new outside A0's merged {name}")
            for box in outside[:10]:
                placed.append(f"  outside at {box.left * layouts[1].dbu:.3f} {box.bottom * layouts[1].dbu:.3f} "
                              f"{box.right * layouts[1].dbu:.3f} {box.top * layouts[1].dbu:.3f} um")
            if outside:
                failed.append(f"{name} {label}: {len(outside)} new shapes outside A0's {name}")
    xor_time = time.time() - xor_start
    say("")
    for line in placed:
        say(line)
    for name, description in sorted((f"{k[0]}/{k[1]}", v) for k, v in flow_layers.items() if k in drawn):
        say(f"flow layer {name}: {description}, not in the kit's map and not judged")
    say(f"through M1: {len(failed)} failures on "
        f"{sum(1 for key in keys if key in kit_layers and group_of(kit_layers[key][0]) == 'through M1')} layers"
        + (": " + "; ".join(failed) if failed else ""))
    say(f"above M1 changed: {'; '.join(changed) if changed else 'none'}")
    if noted:
        say(f"flow layers changed: {'; '.join(noted)}")
    total = time.time() - start
    say(f"runtime: read {read_time:.1f} s, compare {xor_time:.1f} s, total {total:.1f} s")

    details = []
    if failed:
        details.append("through M1: " + "; ".join(failed))
    details += [line for line in placed if not line.startswith(" ")]
    if changed:
        details.append("above M1 changed: " + "; ".join(changed))
    return finish("FAIL" if failed else "PASS", "; ".join(details), total)


if __name__ == "__main__":
    sys.exit(main())
