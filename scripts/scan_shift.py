#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

PERIOD_NS = 10
TAIL_BITS = 16
STUB_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"scan shift: FAIL, {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"scan shift: {message}", flush=True)


def run(command, log_path, timeout, what):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(f"{what}: {command[0]} not found")

        # Stop the whole group on a time-out, because Verilator leaves make and the compilers running
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{what} timed out after {timeout} s, see {log_path}")
    if returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{what} exited with {returncode}, see {log_path}")
    return time.monotonic() - started


def read_chains(path):
    chains = []
    with open(path) as table:
        for line in table:
            fields = line.split("\t")
            if not fields[0].strip().isdigit():
                continue
            chains.append({
                "id": int(fields[0]),
                "length": int(fields[1]),
                "inverted": fields[2].strip() == "odd",
                "first": fields[3].strip(),
                "last": fields[4].strip(),
            })
    return chains


# Make the cell models from the Liberty functions
def make_cell_models(platform, work, timeout):
    nldm = os.path.join(platform, "lib", "NLDM")
    commands = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {flavour} library in {nldm}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"), timeout, "cell models")
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+\\?(\w+)", source.read(), re.M))
    return names


def used_cells(netlist):
    with open(netlist) as source:
        text = source.read()
    top = re.search(r"^module\s+(\w+)", text, re.M)
    if not top:
        fail(f"no module in {netlist}")
    cells = set(re.findall(r"^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M))
    cells -= {"input", "output", "inout", "wire", "assign", "module"}
    declarations = text[top.start():text.find(" wire ", top.start())]
    inputs = re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", declarations, re.M)
    return top.group(1), cells, inputs


def write_stubs(path, names):
    with open(path, "w") as stubs:
        for name in sorted(names):
            stubs.write(f"module {name} ();\nendmodule\n\n")


# Write the pattern for every chain, one scan_in word a cycle
def write_stimulus(path, chains, cycles, seed):
    width = max(chain["id"] for chain in chains) + 1
    words = [0] * cycles
    patterns = {}
    generator = random.Random(seed)
    for chain in chains:
        bits = [generator.getrandbits(1) for _ in range(chain["length"] + TAIL_BITS)]
        patterns[chain["id"]] = bits
        for cycle, bit in enumerate(bits):
            words[cycle] |= bit << chain["id"]
    with open(path, "w") as stimulus:
        for word in words:
            stimulus.write(f"{word:x}\n")
    return width, patterns


def write_bench(path, top, inputs, width, cycles, stimulus, response):
    half = PERIOD_NS // 2
    held = {"clk_dec": "clk_dec", "rst_n": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    for name in held:
        if name not in inputs:
            fail(f"{top} has no input {name}")

    # Tie every other input low
    ports = ",\n".join(f"        .{name}({held.get(name, '0')})" for name in inputs)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_bench;

    reg clk_dec = 1'b0;
    reg [{width - 1}:0] scan_in = '0;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;
    integer response;

    always #{half} clk_dec = ~clk_dec;

    {top} dut (
{ports},
        .scan_out(scan_out)
    );

    // Drive on the falling edge and sample scan_out first
    initial begin
        $readmemh("{stimulus}", stimulus);
        response = $fopen("{response}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            $fwrite(response, "%h\\n", scan_out);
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


def read_response(path, width, cycles):
    with open(path) as response:
        words = [line.strip() for line in response if line.strip()]
    if len(words) != cycles:
        fail(f"{path} holds {len(words)} cycles, {cycles} expected")

    # Keep an unknown word as None, which matches no pattern bit
    known = re.compile(r"[0-9a-fA-F]+")
    return [[int(word, 16) >> index & 1 if known.fullmatch(word) else None for index in range(width)]
            for word in words]


# Find the delay at which the pattern does come out, for the report
def find_delay(bits, column, inverted, limit):
    span = min(len(bits), 64)
    for delay in range(limit):
        window = column[delay:delay + span]
        if len(window) < span:
            break
        for invert in (inverted, not inverted):
            if all(seen == (bit ^ invert) for seen, bit in zip(window, bits[:span])):
                return delay, invert
    return None, None


def check_chain(chain, bits, response):
    column = [word[chain["id"]] for word in response]
    length = chain["length"]
    expected = [bit ^ chain["inverted"] for bit in bits]
    seen = column[length:length + len(bits)]
    errors = [index for index, (got, want) in enumerate(zip(seen, expected)) if got != want]
    polarity = "inverted" if chain["inverted"] else "true"
    if not errors:
        return True, f"chain {chain['id']}: PASS, {len(bits)} bits out after {length} cycles, {polarity}"
    delay, invert = find_delay(bits, column, chain["inverted"], len(column) - len(bits) // 2)
    if delay is None:
        found = "pattern not found at any delay"
    else:
        found = f"pattern found after {delay} cycles, {'inverted' if invert else 'true'}"
    return False, (f"chain {chain['id']}: FAIL, {len(errors)} of {len(bits)} bits wrong, first at bit "
                   f"{errors[0]}, expected after {length} cycles {polarity}, {found}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/ldpc_core/place/ldpc_core.v")
    parser.add_argument("--chains", default="build/ldpc_core/place/chains.txt")
    parser.add_argument("--work", default="build/scanshift/ldpc_core")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--sim-dir", default="sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    # Check the inputs
    macros = [os.path.join(args.sim_dir, "fakeram_256x64.v"), os.path.join(args.sim_dir, "ICGx1_ASAP7_75t_R.v")]
    for path in [args.netlist, args.chains] + macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    if not chains:
        fail(f"no chains in {args.chains}")
    for chain in chains:
        step(f"chain {chain['id']}: {chain['length']} flops, "
             f"{'odd' if chain['inverted'] else 'even'} inversions, {chain['first']} to {chain['last']}")

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    step("making cell models from the TT Liberty files")
    models = make_cell_models(args.platform, work, args.build_timeout)

    # Stub the cells without a function
    top, cells, inputs = used_cells(args.netlist)
    missing = cells - defined_modules([models] + macros)
    stubs = {name for name in missing if STUB_CELLS.match(name)}
    if missing - stubs:
        fail(f"no model for {', '.join(sorted(missing - stubs))}")
    stub_path = os.path.join(work, "stubs.v")
    write_stubs(stub_path, stubs)
    step(f"{top}: {len(cells)} cell types, {len(stubs)} stubbed ({', '.join(sorted(stubs)) or 'none'})")

    # Write the bench
    cycles = max(2 * chain["length"] + TAIL_BITS for chain in chains)
    stimulus = os.path.join(work, "stimulus.hex")
    response = os.path.join(work, "response.hex")
    width, patterns = write_stimulus(stimulus, chains, cycles, args.seed)
    bench = os.path.join(work, "scan_bench.v")
    write_bench(bench, top, inputs, width, cycles, stimulus, response)

    # Build the bench
    threads = str(max(1, min(args.threads, 4)))
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique",
             "-j", threads, "--Mdir", os.path.join(work, "obj"), "-o", "scan_bench",
             bench, stub_path, models] + [os.path.abspath(path) for path in macros] + [os.path.abspath(args.netlist)]
    step(f"building the bench with {threads} jobs")
    seconds = run(build, os.path.join(work, "build.log"), args.build_timeout, "bench build")
    step(f"built in {seconds:.0f} s")

    # Run it from a random start state
    step(f"shifting {cycles} cycles at {PERIOD_NS} ns")
    simulate = [os.path.join(work, "obj", "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    seconds = run(simulate, os.path.join(work, "run.log"), args.run_timeout, "bench run")
    step(f"ran in {seconds:.1f} s")

    # Check every chain
    words = read_response(response, width, cycles)
    failures = 0
    for chain in chains:
        passed, line = check_chain(chain, patterns[chain["id"]], words)
        print(line, flush=True)
        failures += not passed
    if failures:
        fail(f"{failures} of {len(chains)} chains wrong")
    step(f"PASS, {len(chains)} chains")


if __name__ == "__main__":
    main()
