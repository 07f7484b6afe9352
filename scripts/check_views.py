# Timing view check

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a block's Liberty views against its netlist")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH, slowest first")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# Read the ports of the netlist's module, one entry a bit
def netlist_ports(path, cell):
    ports = {}
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(cell)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = re.match(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not found:
                continue
            direction, _, high, low, names = found.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise RuntimeError(f"no module {cell} with ports in {path}")
    return ports


# Find the group that opens at a header, by its braces
def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise RuntimeError("unbalanced braces")


def first_value(body, table):
    found = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"\s*([-0-9.eE+]+)", body)
    return float(found.group(1)) if found else None


# Read pins, directions and clock-to-output arcs of a Liberty view
# The late arc of each edge is the one without an sdf_cond, in which the early times stand.
def liberty_view(path, cell):
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", text, re.M)
    found = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not found:
        raise RuntimeError(f"no cell {cell} in {path}")
    body = group_body(text, found.end())
    nominal = {key: re.search(rf"\bnom_{key}\s*:\s*([-0-9.]+)", text) for key in ("voltage", "temperature")}
    pins = {}
    for header in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", body):
        pin_body = group_body(body, header.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        arcs = {}
        kinds = set()
        for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
            timing_body = group_body(pin_body, timing.end())
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing_body)
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";]+)", timing_body)
            kind = kind.group(1) if kind else "combinational"
            kinds.add(kind)
            if kind in ("rising_edge", "falling_edge") and "sdf_cond" not in timing_body and related:
                values = [value for value in (first_value(timing_body, "cell_rise"),
                                              first_value(timing_body, "cell_fall")) if value is not None]
                if values:
                    arcs[related.group(1).strip()] = max(values + [arcs.get(related.group(1).strip(), 0.0)])
        pins[header.group(1)] = {"direction": direction.group(1) if direction else "none", "arcs": arcs,
                                 "kinds": kinds}
    return {
        "library": library.group(1) if library else "none",
        "voltage": float(nominal["voltage"].group(1)) if nominal["voltage"] else None,
        "temperature": float(nominal["temperature"].group(1)) if nominal["temperature"] else None,
        "pins": pins,
    }


def main():
    arguments = parse_arguments()
    lines = []
    problems = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    say(f"timing views of {arguments.cell}, ports from {arguments.netlist}")
    try:
        ports = netlist_ports(arguments.netlist, arguments.cell)
        views = {}
        for item in arguments.lib:
            corner, _, path = item.partition("=")
            views[corner] = liberty_view(path, arguments.cell)
            say(f"{corner}: {path}, library {views[corner]['library']}, "
                f"{views[corner]['voltage']} V, {views[corner]['temperature']} C, {len(views[corner]['pins'])} pins")
    except (OSError, RuntimeError, ValueError) as error:
        say(f"error: {error}")
        say(f"VIEWS {arguments.cell}: FAIL")
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        return 1
    corners = list(views)

    # Compare pins with the netlist's ports
    say(f"netlist: {len(ports)} port bits, {sum(1 for d in ports.values() if d == 'output')} outputs")
    for corner, view in views.items():
        missing = sorted(set(ports) - set(view["pins"]))
        extra = sorted(set(view["pins"]) - set(ports))
        turned = sorted(name for name in set(ports) & set(view["pins"])
                        if view["pins"][name]["direction"] != ports[name])
        for label, names in (("missing", missing), ("not in the netlist", extra), ("with another direction", turned)):
            if names:
                problems.append(f"{corner}: {len(names)} pins {label}, such as {', '.join(names[:5])}")

    # Check the corners
    voltages = [views[corner]["voltage"] for corner in corners]
    if len(set(voltages)) != len(voltages):
        problems.append(f"corners share a nominal voltage: {voltages}")
    for first, second in zip(corners, corners[1:]):
        if open(dict(item.partition("=")[::2] for item in arguments.lib)[first]).read() == \
                open(dict(item.partition("=")[::2] for item in arguments.lib)[second]).read():
            problems.append(f"{first} and {second} views are the same file content")

    # Report clock-to-output by clock and corner
    say("")
    say("clock-to-output at the tables' first slew and load, ps (late arcs)")
    say(f"{'clock':10s} {'corner':6s} {'outputs':>7s} {'least':>8s} {'most':>8s}")
    clocks = sorted({clock for view in views.values() for pin in view["pins"].values() for clock in pin["arcs"]})
    if not clocks:
        problems.append("no clock-to-output arc in any view")
    for clock in clocks:
        for corner in corners:
            times = [pin["arcs"][clock] for pin in views[corner]["pins"].values() if clock in pin["arcs"]]
            if not times:
                problems.append(f"{corner}: no clock-to-output arc from {clock}")
                say(f"{clock:10s} {corner:6s} {0:7d} {'-':>8s} {'-':>8s}")
                continue
            say(f"{clock:10s} {corner:6s} {len(times):7d} {min(times):8.1f} {max(times):8.1f}")

    # Check every arc is faster at each faster corner
    # The views are given slowest first, so each later corner must be faster on every arc it shares.
    slower_or_equal = []
    for slow, fast in zip(corners, corners[1:]):
        for name, pin in views[fast]["pins"].items():
            for clock, time in pin["arcs"].items():
                other = views[slow]["pins"].get(name, {}).get("arcs", {}).get(clock)
                if other is not None and time >= other:
                    slower_or_equal.append(f"{name} from {clock}: {fast} {time:.1f} ps, {slow} {other:.1f} ps")
    if slower_or_equal:
        problems.append(f"{len(slower_or_equal)} arcs no faster at the faster corner, such as {slower_or_equal[0]}")

    # List pins without arcs
    quiet = sorted(name for name, pin in views[corners[0]]["pins"].items() if not pin["kinds"])
    say("")
    say(f"pins without a timing group in the {corners[0]} view: {len(quiet)}"
        + (f" ({', '.join(quiet[:12])}{', ...' if len(quiet) > 12 else ''})" if quiet else ""))

    for problem in problems:
        say(f"problem: {problem}")
    say(f"VIEWS {arguments.cell}: {'FAIL' if problems else 'PASS'}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
