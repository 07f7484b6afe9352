#!/usr/bin/env python3
"""Mutants of the B0 spill age logic: each copy must fail the unit bench or the proof.

Writes mutated copies of the B0 spill buffer, and the A0 spill buffer behind a shim with B0's ports, runs
make unit-spill-age-run and make formal-spill-age-run (the three proofs and a bounded check of 8 cycles, whose
failure is a trace from the reset) on each, and on B0 itself, which must pass both, and prints which check
caught each copy. Exits 1 if B0 fails, or if any copy passes both. The proof binds to the age registers of
B0, so on A0 it does not elaborate, and the bench alone must catch A0.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# Each mutant: name, what it does, and (old, new) text replacements in the B0 spill buffer; each old text must
# occur exactly once
MUTANTS = [
    ("stall_at_first_layer_end", "the stall at the first layer end that an entry is held over",
     [("assign age_stall = first_next & first_aged & layer_end;",
       "assign age_stall = first_next & (first_from_second | ~first_load) & layer_end;")]),
    ("stall_two_cycles", "the stall held for a second cycle",
     [("assign spill_block = (write_next & second_next) | age_stall;",
       "reg age_stall_held;\n\n    always @(posedge clk) begin\n        age_stall_held <= ~reset & age_stall;\n    end\n\n"
       "    assign spill_block = (write_next & second_next) | age_stall | age_stall_held;")]),
    ("age_kept_by_reset", "the ages not cleared by reset",
     [("            first_age <= 1'b0;\n            second_age <= 1'b0;",
       "            first_age <= first_age;\n            second_age <= second_age;")]),
    ("age_not_moved", "the age not moved with the entry from the second register to the first",
     [("assign first_aged = first_from_second ? second_age :", "assign first_aged = first_from_second ? 1'b0 :"),
      ("assign first_age_next = first_from_second ? (second_age | layer_end) :",
       "assign first_age_next = first_from_second ? layer_end :")]),
    ("age_kept_after_drain", "the first register's age kept for the entry after the one that drains",
     [("assign first_aged = first_from_second ? second_age : ~first_load & first_age;",
       "assign first_aged = first_from_second ? (second_age | first_age) : first_age;"),
      ("assign first_age_next = first_from_second ? (second_age | layer_end) : ~first_load & (first_age | layer_end);",
       "assign first_age_next = first_from_second ? (second_age | first_age | layer_end) : (first_age | layer_end);")]),
    ("loader_in_drain_cycle", "the loader granted in the drain cycle of an aged entry",
     [("assign free_cycle = ~read_valid & ~first_full & ~write_valid;", "wire free_base;\n\n    assign free_base = ~read_valid & ~first_full & ~write_valid;"),
      ("assign spill_block = (write_next & second_next) | age_stall;",
       "assign spill_block = (write_next & second_next) | age_stall;\n\n"
       "    assign free_cycle = free_base | (~read_valid & ~write_valid & first_full & first_age);")]),
    ("stall_without_layer_end", "the stall raised whenever an aged entry is held, not only at a layer end",
     [("assign age_stall = first_next & first_aged & layer_end;",
       "assign age_stall = first_next & first_aged;")]),
]

# A0 has no write_last port: a shim with B0's ports leaves it unconnected
A0_SHIM = """
// A0 spill buffer behind a shim with the ports of B0; write_last is not used
module spill_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         read_valid,
    input  wire [63:0]  read_address,
    input  wire         write_valid,
    input  wire [63:0]  write_address,
    input  wire [511:0] write_data,
    input  wire         write_next,
    input  wire         write_last,
    input  wire         unload_request,
    input  wire [7:0]   unload_word,
    input  wire         load_request,
    input  wire [7:0]   load_word,
    input  wire [511:0] load_data,
    output wire         unload_grant,
    output wire         load_grant,
    output wire [511:0] read_data,
    output wire         spill_block,
    output wire         spill_empty,
    output wire [7:0]   bank_enable,
    output wire [7:0]   bank_write,
    output wire [63:0]  bank_word,
    output wire [511:0] bank_write_data,
    input  wire [511:0] bank_read_data
);

    spill_buffer_a0 u_a0 (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_next      (write_next),
        .unload_request  (unload_request),
        .unload_word     (unload_word),
        .load_request    (load_request),
        .load_word       (load_word),
        .load_data       (load_data),
        .unload_grant    (unload_grant),
        .load_grant      (load_grant),
        .read_data       (read_data),
        .spill_block     (spill_block),
        .spill_empty     (spill_empty),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_word       (bank_word),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

endmodule
"""

PROPS = "tests/formal/spill_age_props.sv"

# B0 runs the proofs and covers of make formal-spill-age; a mutant runs the three proofs and the bounded check,
# whose failure comes with a trace from the reset (on B0 the bounded check would only repeat the proof, and
# takes minutes to pass)
B0_TASKS = "free honour contract reach reach_contract"
MUTANT_TASKS = "free honour contract bmc"


def write_copies(b0_path, a0_path, out):
    """Write each copy's spill buffer; return [(name, what, path)]."""
    b0 = open(b0_path).read()
    copies = [("b0", "the B0 spill buffer itself (must pass both)", os.path.abspath(b0_path))]
    for name, what, edits in MUTANTS:
        text = b0
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutants: {name}: the text to replace occurs {count} times in {b0_path}: {old!r}")
            text = text.replace(old, new)
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "spill_buffer.v")
        with open(path, "w") as f:
            f.write(f"// Mutant {name}: {what}\n" + text)
        copies.append((name, what, path))
    a0 = open(a0_path).read()
    if a0.count("module spill_buffer (") != 1:
        sys.exit(f"mutants: no module spill_buffer in {a0_path}")
    folder = os.path.join(out, "a0")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "spill_buffer.v")
    with open(path, "w") as f:
        f.write(a0.replace("module spill_buffer (", "module spill_buffer_a0 (") + A0_SHIM)
    copies.append(("a0", "the A0 spill buffer behind a shim (no age logic)", path))
    return copies


def bench_catch(log):
    """What caught the copy in the bench's output: the failed cases and the first error."""
    lines = log.splitlines()
    if any("does not build" in l for l in lines):
        return "does not build: " + next((l.strip() for l in lines if "%Error" in l), "")
    failed = [l[5:] for l in lines if l.startswith("FAIL ") and not l.startswith("FAIL spill_age_tb")]
    first_error = next((l for l in lines if l.startswith("ERROR")), "")
    what = "; ".join(failed[:4]) + (" ..." if len(failed) > 4 else "")
    return f"{what} | first: {first_error}"


def formal_catch(folder, log):
    """The proof's result per task and the failed properties, by their source line."""
    copy = os.path.join(folder, os.path.basename(PROPS))
    props = open(copy if os.path.exists(copy) else PROPS).read().splitlines()
    results = {}
    for line in log.splitlines():
        m = re.search(r"\[spill_age_(\w+)\] DONE \((\w+)", line)
        if m:
            results[m.group(1)] = m.group(2)
    failed = []
    for line in log.splitlines():
        m = re.search(r"\[spill_age_(\w+)\].*failed assertion.*spill_age_props\.sv:(\d+)", line)
        if m:
            text = props[int(m.group(2)) - 1].strip()
            failed.append(f"{m.group(1)}: line {m.group(2)} {text[:90]}")
        m = re.search(r"\[spill_age_(\w+)\].*unreached cover.*spill_age_props\.sv:(\d+)", line)
        if m:
            failed.append(f"{m.group(1)}: cover unreached, line {m.group(2)}")
    if "ERROR" in log and not failed:
        design_log = os.path.join(folder, "spill_age_free", "model", "design.log")
        reason = "does not elaborate"
        if os.path.exists(design_log):
            err = [l for l in open(design_log).read().splitlines() if "error:" in l]
            if err:
                reason += ": " + err[0].split("error:")[-1].strip()
        failed.append(reason)
    status = ", ".join(f"{t} {s}" for t, s in sorted(results.items()))
    seen = []
    for f in failed:
        if f not in seen:
            seen.append(f)
    return f"[{status}] " + "; ".join(seen[:4])


def run_copy(name, path, out, threads):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    bench = subprocess.run(["make", "--no-print-directory", "unit-spill-age-run", f"SPILL_AGE_RTL={path}",
                            f"SPILL_AGE_OUT={folder}/unit", f"UNIT_THREADS={threads}"],
                           capture_output=True, text=True)
    bench_log = bench.stdout + bench.stderr
    open(os.path.join(folder, "unit.log"), "w").write(bench_log)
    formal = subprocess.run(["make", "--no-print-directory", "formal-spill-age-run", f"SPILL_AGE_RTL={path}",
                             f"SPILL_AGE_FORMAL_OUT={folder}/formal", f"SPILL_AGE_THREADS={threads}",
                             f"SPILL_AGE_TASKS={B0_TASKS if name == 'b0' else MUTANT_TASKS}"],
                            capture_output=True, text=True)
    formal_log = formal.stdout + formal.stderr
    open(os.path.join(folder, "formal.log"), "w").write(formal_log)
    bench_pass = bench.returncode == 0
    bench_why = "" if bench_pass else bench_catch(bench_log)
    formal_pass = formal.returncode == 0
    formal_why = "" if formal_pass else formal_catch(os.path.join(folder, "formal"), formal_log)
    return name, bench_pass, bench_why, formal_pass, formal_why, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b0", required=True, help="B0 spill buffer")
    parser.add_argument("--a0", required=True, help="A0 spill buffer")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--jobs", type=int, default=2, help="threads")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    copies = write_copies(args.b0, args.a0, args.out)
    print(f"mutants: {len(copies) - 1} copies and B0 itself, each through the bench and the proof")
    workers = max(1, args.jobs // 2)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(run_copy, name, path, args.out, 2) for name, _, path in copies]
        for future in concurrent.futures.as_completed(futures):
            name, bench_pass, bench_why, formal_pass, formal_why, seconds = future.result()
            results[name] = (bench_pass, bench_why, formal_pass, formal_why)
            print(f"mutants: {name} done in {seconds:.0f} s: bench {'PASS' if bench_pass else 'FAIL'}, "
                  f"proof {'PASS' if formal_pass else 'FAIL'}", flush=True)

    print()
    bad = 0
    for name, what, _ in copies:
        bench_pass, bench_why, formal_pass, formal_why = results[name]
        print(f"{name}: {what}")
        print(f"  bench: {'PASS' if bench_pass else 'FAIL, ' + bench_why}")
        print(f"  proof: {'PASS' if formal_pass else 'FAIL, ' + formal_why}")
        if name == "b0":
            if not (bench_pass and formal_pass):
                print("  B0 itself does not pass: the mutants prove nothing")
                bad += 1
        else:
            # a proof that does not elaborate on the copy has not caught it
            proof_caught = not formal_pass and "does not elaborate" not in formal_why
            caught = [c for c, p in (("bench", not bench_pass), ("proof", proof_caught)) if p]
            if not caught:
                print("  SURVIVES: neither the bench nor the proof catches it")
                bad += 1
            else:
                print(f"  caught by the {' and the '.join(caught)}")
    print()
    survivors = bad - (0 if results["b0"][0] and results["b0"][2] else 1)
    print(f"mutants: {len(copies) - 1} copies, {len(copies) - 1 - survivors} caught; {time.time() - start:.0f} s")
    if bad:
        print("mutants: FAIL")
        return 1
    print("mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
