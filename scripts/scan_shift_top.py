#!/usr/bin/env python3
# Scan shift simulation of the top

import argparse
import os
import re
import shutil

from scan_shift import (PERIOD_NS, TAIL_BITS, STUB_CELLS, check_chain, defined_modules, fail, make_cell_models,
                        read_chains, run, step, used_cells, write_stimulus, write_stubs)

CLOCK_OFFSETS_NS = {"clk_dec": 0, "clk_tx": 2, "clk_reg": 3}
RESET_PORTS = ("rst_dec_n", "rst_tx_n", "rst_reg_n")
EMPTY_CELL = re.compile(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\\?\S+\s*\(\s*\);\s*\n", re.M)


def scan_width(netlist):
    with open(netlist) as source:
        text = source.read()
    found = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", text, re.M)
    if not found:
        fail(f"no scan_in bus in {netlist}")
    return int(found.group(1)) + 1


def core_instances(netlist, module):
    with open(netlist) as source:
        names = re.findall(rf"^\s*{module}\s+\\?(\S+)\s*\(", source.read(), re.M)
    indexed = {}
    for name in names:
        number = re.search(r"(\d+)$", name)
        if not number:
            fail(f"cannot number the partition {name}")
        indexed[int(number.group(1))] = name
    if sorted(indexed) != list(range(len(names))):
        fail(f"partitions {', '.join(names)} are not numbered from 0")
    return [indexed[index] for index in range(len(names))]


# Drop unconnected fill and tap cells, which have no function and slow the build
def strip_empty_cells(netlist, path):
    with open(netlist) as source:
        text, count = EMPTY_CELL.subn("", source.read())
    with open(path, "w") as stripped:
        stripped.write(text)
    return count


# Read the registers that each partition chain passes at the top's pins
def read_stages(path):
    stages = {}
    with open(path) as table:
        for line in table:
            fields = line.split("\t")
            if fields[0] != "stages":
                continue
            if len(fields) != 4 or not all(field.strip().isdigit() for field in fields[1:]):
                fail(f"unparsed stage line in {path}: {line.strip()}")
            stages[int(fields[1])] = (int(fields[2]), int(fields[3]))
    return stages


# Number the partitions' chains after the top's own: core k carries chains k*n to k*n+n-1
def expand_chains(top_chains, core_chains, cores, width, stages):
    per_core = len(core_chains)
    if sorted(chain["id"] for chain in core_chains) != list(range(per_core)):
        fail("the core chain table is not numbered from 0")
    chains = []
    for index, instance in enumerate(cores):
        for chain in core_chains:
            chain_id = index * per_core + chain["id"]
            if chain_id not in stages:
                fail(f"no stage line for partition chain {chain_id} in the top's chain table")
            before, after = stages[chain_id]
            chains.append({
                "id": chain_id,
                "length": chain["length"] + before + after,
                "before": before,
                "after": after,
                "inverted": chain["inverted"],
                "first": f"{instance}/{chain['first']}",
                "last": f"{instance}/{chain['last']}",
                "core": index,
                "port": chain["id"],
            })
    chains += [dict(chain, core=None) for chain in top_chains]
    ids = sorted(chain["id"] for chain in chains)
    if ids != list(range(width)):
        fail(f"the chain tables give chains {ids}, the top has scan_in[{width - 1}:0]")
    return sorted(chains, key=lambda chain: chain["id"])


def write_bench(path, top, inputs, cores, width, core_width, cycles, stimulus):
    half = PERIOD_NS // 2
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in"}
    held.update({name: name for name in CLOCK_OFFSETS_NS})
    held.update({name: "reset_n" for name in RESET_PORTS})
    for name in held:
        if name not in inputs:
            fail(f"{top} has no input {name}")
    ports = ",\n".join(f"        .{name}({held.get(name, '0')})" for name in inputs)
    clocks = "\n".join(f"    reg {name} = 1'b0;" for name in CLOCK_OFFSETS_NS)
    toggles = "\n".join(f"    initial begin\n        #{offset};\n        forever #{half} {name} = ~{name};\n    end"
                        for name, offset in CLOCK_OFFSETS_NS.items())
    core_in = ", ".join(f"dut.{name}.scan_in" for name in reversed(cores))
    core_out = ", ".join(f"dut.{name}.scan_out" for name in reversed(cores))
    total = core_width * len(cores)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_bench;

{clocks}
    reg reset_n = 1'b1;
    reg [{width - 1}:0] scan_in = '0;
    wire [{width - 1}:0] scan_out;
    wire [{total - 1}:0] core_in = {{{core_in}}};
    wire [{total - 1}:0] core_out = {{{core_out}}};
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;
    integer response;
    integer reset_level;
    string response_path;

{toggles}

    {top} dut (
{ports},
        .scan_out(scan_out)
    );

    // Drive on the falling edge of clk_dec and sample every scan port first
    initial begin
        if (!$value$plusargs("reset=%d", reset_level)) begin
            reset_level = 1;
        end
        if (!$value$plusargs("response=%s", response_path)) begin
            response_path = "response.hex";
        end
        reset_n = reset_level != 0;
        $display("bench: reset inputs held at %0d", reset_level);
        $readmemh("{stimulus}", stimulus);
        response = $fopen(response_path, "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            $fwrite(response, "%h %h %h\\n", scan_out, core_in, core_out);
            scan_in = stimulus[cycle];
            if (cycle % 1000 == 0) begin
                $display("bench: cycle %0d of {cycles}", cycle);
            end
            @(posedge clk_dec);
            @(negedge clk_dec);
        end
        $fclose(response);
        $display("bench: done after %0d cycles", cycle);
        $finish;
    end

endmodule
""")


def read_response(path, widths, cycles):
    with open(path) as response:
        lines = [line.split() for line in response if line.strip()]
    if len(lines) != cycles:
        fail(f"{path} holds {len(lines)} cycles, {cycles} expected")
    known = re.compile(r"[0-9a-fA-F]+")
    columns = []
    for field, width in enumerate(widths):
        words = []
        for line in lines:
            if len(line) != len(widths):
                fail(f"unparsed line in {path}: {' '.join(line)}")
            word = line[field]
            words.append([int(word, 16) >> index & 1 if known.fullmatch(word) else None for index in range(width)])
        columns.append(words)
    return columns


# Name the scan_in whose pattern a partition port carries, for the report
def find_source(column, patterns, delay):
    for chain_id, bits in sorted(patterns.items()):
        window = column[delay:delay + len(bits)]
        for invert in (0, 1):
            if all(seen == (bit ^ invert) for seen, bit in zip(window, bits)):
                return f"scan_in[{chain_id}]{' inverted' if invert else ''}"
    return "no scan_in"


# Check that a partition chain reaches the top ports straight, in both directions
def check_links(chain, cores, patterns, words, core_in, core_out, core_width):
    instance = cores[chain["core"]]
    bit = chain["core"] * core_width + chain["port"]
    messages = []

    # Compare the partition's scan_in with the pattern one cycle on, since it is sampled before the drive. A
    # register at the top's pin loads that drive at the next edge, before the sample, so only a second register
    # would add a cycle.
    bits = patterns[chain["id"]]
    delay = max(1, chain["before"])
    column = [word[bit] for word in core_in]
    if column[delay:delay + len(bits)] != bits:
        messages.append(f"{instance}.scan_in[{chain['port']}] carries {find_source(column, patterns, delay)}, "
                        f"not scan_in[{chain['id']}] {chain['before']} cycles late")

    # Compare the top's scan_out with the partition's, as many cycles late as registers lie between them. The
    # registers' first load comes from before the first sample, so those cycles are left out.
    after = chain["after"]
    inner = [word[bit] for word in core_out][after:len(core_out) - after]
    outer = [word[chain["id"]] for word in words][2 * after:]
    if inner != outer:
        wrong = sum(a != b for a, b in zip(inner, outer))
        messages.append(f"scan_out[{chain['id']}] differs from {instance}.scan_out[{chain['port']}] "
                        f"{after} cycles before in {wrong} of {len(inner)} cycles")
    return messages


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the top and its partitions")
    parser.add_argument("--netlist", default="build/ldpc_top/place/ldpc_top.v")
    parser.add_argument("--chains", default="build/ldpc_top/place/chains.txt")
    parser.add_argument("--core-netlist", default="build/ldpc_core/place/ldpc_core.v")
    parser.add_argument("--core-chains", default="build/ldpc_core/place/chains.txt")
    parser.add_argument("--core-module", default="ldpc_core")
    parser.add_argument("--work", default="build/scanshift/ldpc_top")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--sim-dir", default="sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    # Check the inputs
    macros = [os.path.join(args.sim_dir, name) for name in
              ("fakeram_256x64.v", "fakeram_256x128.v", "ICGx1_ASAP7_75t_R.v")]
    for path in [args.netlist, args.chains, args.core_netlist, args.core_chains] + macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    top_chains = read_chains(args.chains)
    core_chains = read_chains(args.core_chains)
    if not top_chains or not core_chains:
        fail(f"no chains in {args.chains if not top_chains else args.core_chains}")
    width = scan_width(args.netlist)
    core_width = scan_width(args.core_netlist)
    if core_width != len(core_chains):
        fail(f"{args.core_netlist} has {core_width} scan inputs, {args.core_chains} lists {len(core_chains)} chains")
    cores = core_instances(args.netlist, args.core_module)
    if not cores:
        fail(f"no {args.core_module} in {args.netlist}")
    chains = expand_chains(top_chains, core_chains, cores, width, read_stages(args.chains))
    step(f"{len(chains)} chains, {len(cores)} partitions ({', '.join(cores)}) of {core_width} chains each")
    for chain in chains:
        step(f"chain {chain['id']}: {chain['length']} flops, "
             f"{'odd' if chain['inverted'] else 'even'} inversions, {chain['first']} to {chain['last']}")

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    step("making cell models from the TT Liberty files")
    models = make_cell_models(args.platform, work, args.build_timeout)

    # Copy both netlists without their unconnected fill and tap cells
    netlists = []
    for source in (args.netlist, args.core_netlist):
        copy = os.path.join(work, os.path.basename(source))
        if os.path.abspath(source) == copy:
            fail(f"{source} lies in the work folder")
        dropped = strip_empty_cells(source, copy)
        step(f"{source}: {dropped} unconnected fill and tap cells left out")
        netlists.append(copy)

    # Stub the cells without a function
    top, top_cells, inputs = used_cells(netlists[0])
    core_top, core_cells, _ = used_cells(netlists[1])
    if core_top != args.core_module:
        fail(f"{args.core_netlist} holds {core_top}, not {args.core_module}")
    cells = top_cells | core_cells
    missing = cells - defined_modules([models] + macros + [netlists[1]])
    stubs = {name for name in missing if STUB_CELLS.match(name)}
    if missing - stubs:
        fail(f"no model for {', '.join(sorted(missing - stubs))}")
    stub_path = os.path.join(work, "stubs.v")
    write_stubs(stub_path, stubs)
    step(f"{top}: {len(cells)} cell types, {len(stubs)} stubbed ({', '.join(sorted(stubs)) or 'none'})")

    # Write the bench
    cycles = max(2 * chain["length"] + TAIL_BITS for chain in chains)
    stimulus = os.path.join(work, "stimulus.hex")
    _, patterns = write_stimulus(stimulus, chains, cycles, args.seed)
    bench = os.path.join(work, "scan_bench.v")
    write_bench(bench, top, inputs, cores, width, core_width, cycles, stimulus)

    # Build the bench
    # Skip the scoped DFG pass and compile the C++ unoptimized. With four partitions the pass alone took
    # 12 minutes and the -Os compile 6, while the shift runs in seconds either way.
    threads = str(max(1, min(args.threads, 4)))
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg-scoped", "-MAKEFLAGS", "OPT_FAST=-O0",
             "-j", threads, "--Mdir", os.path.join(work, "obj"), "-o", "scan_bench",
             bench, stub_path, models] + [os.path.abspath(path) for path in macros] + netlists
    step(f"building the bench with {threads} jobs")
    seconds = run(build, os.path.join(work, "build.log"), args.build_timeout, "bench build")
    step(f"built in {seconds:.0f} s")

    # Shift once with the reset inputs released and once with them asserted
    failures = 0
    for reset_level, seed in ((1, args.seed), (0, args.seed + 1)):
        label = "released" if reset_level else "asserted"
        response = os.path.join(work, f"response_reset{reset_level}.hex")
        step(f"shifting {cycles} cycles at {PERIOD_NS} ns, resets {label}, seed {seed}")
        simulate = [os.path.join(work, "obj", "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                    f"+reset={reset_level}", f"+response={response}"]
        seconds = run(simulate, os.path.join(work, f"run_reset{reset_level}.log"), args.run_timeout, "bench run")
        step(f"ran in {seconds:.1f} s")

        # Check every chain end to end, then the partitions' links to the top ports
        words, core_in, core_out = read_response(response, (width, core_width * len(cores),
                                                            core_width * len(cores)), cycles)
        for chain in chains:
            passed, line = check_chain(chain, patterns[chain["id"]], words)
            links = [] if chain["core"] is None else check_links(chain, cores, patterns, words, core_in, core_out,
                                                                 core_width)
            if passed and links:
                line = f"chain {chain['id']}: FAIL, passes end to end but"
            print(line, flush=True)
            for message in links:
                print(f"chain {chain['id']}:   {message}", flush=True)
            failures += not passed or bool(links)
    if failures:
        fail(f"{failures} chain checks wrong over two shifts")
    step(f"PASS, {len(chains)} chains, resets released and asserted")


if __name__ == "__main__":
    main()
