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
    parser.add_argument("--a0", required=True, help="reference GDS")
    parser.add_argument("--b0", required=True, help="revised GDS")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its DEF layer map")
    parser.add_argument("--flow-layer", action="append", default=[],
                        help="LAYER/DATATYPE=description of a layer that the flow writes outside the kit's map")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, help="folder for LEVEL.rpt and LEVEL.summary")
    return parser.parse_args()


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


# Compare one layer
# Polygons are compared by their XOR in deep mode, texts by string and place.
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
    counts = [region.count() + len(labels) for region, labels in zip(regions, texts)]
    difference = (regions[0] ^ regions[1]).count() + len(texts[0] ^ texts[1])
    return counts, difference


def main():
    arguments = parse_arguments()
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
    xor_start = time.time()
    for key in keys:
        if key in kit_layers:
            name, _ = kit_layers[key]
            group = group_of(name)
        else:
            name, group = flow_layers[key], "flow"
        counts, difference = compare_layer(key, layouts, tops, store)
        label = f"{key[0]}/{key[1]}"
        if group == "through M1":
            if difference:
                verdict = "FAIL, changed"
                failed.append(f"{name} {label}: {difference}")
            elif counts[0] != counts[1]:
                verdict = "FAIL, same area but shape count differs"
                failed.append(f"{name} {label}: {counts[0]} and {counts[1]} shapes")
            else:
                verdict = "same"
        elif difference:
            verdict = "changed"
            (changed if group == "above M1" else noted).append(f"{name} {label}: {difference}")
        else:
            verdict = "same"
        say(f"{name[:18]:18s} {label:8s} {group:11s} {counts[0]:11d} {counts[1]:11d} {difference:11d}  {verdict}")
    xor_time = time.time() - xor_start
    say("")
    for name, description in sorted((f"{k[0]}/{k[1]}", v) for k, v in flow_layers.items() if k in drawn):
        say(f"flow layer {name}: {description}, not in the kit's map and not judged")
    say(f"through M1: {len(failed)} of "
        f"{sum(1 for key in keys if key in kit_layers and group_of(kit_layers[key][0]) == 'through M1')} layers changed"
        + (": " + "; ".join(failed) if failed else ""))
    say(f"above M1 changed: {'; '.join(changed) if changed else 'none'}")
    if noted:
        say(f"flow layers changed: {'; '.join(noted)}")
    total = time.time() - start
    say(f"runtime: read {read_time:.1f} s, XOR {xor_time:.1f} s, total {total:.1f} s")

    details = []
    if failed:
        details.append("through M1 changed: " + "; ".join(failed))
    if changed:
        details.append("above M1 changed: " + "; ".join(changed))
    return finish("FAIL" if failed else "PASS", "; ".join(details), total)


if __name__ == "__main__":
    sys.exit(main())
