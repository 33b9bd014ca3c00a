#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist against its chain report, in Verilator
"""usage: scan_shift.py --top MODULE --chains REPORT.json --netlist FILE [--netlist FILE ...] --work DIR

Every chain is loaded with a stretch of a maximal-length LFSR sequence and
unloaded while the next one goes in, with scan_en high and every clock at
100 MHz. Each bit at scan_out must equal the bit shifted in length - 1 cycles
earlier, inverted once for each inversion along the chain. Over the last
shifts every element of the report is sampled once per cycle, and each must
show the bits that its place predicts. No two flops expect the same bits, so
a flop in another place than the report's fails. A segment through a hardened block is expanded
with the block's own chain report (--block-chains), so every flop of the
hierarchy is sampled. The cells are modelled from their Liberty functions,
the clock gate and the macros from the project's models. The exit status is
1 on a mismatch and 2 when the run can't be set up.
"""
import argparse
import glob
import json
import math
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
VT_LIBRARY = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
PERIOD_NS = 10

# Taps of maximal-length Fibonacci LFSRs, by order
LFSR_TAPS = {10: (10, 7), 11: (11, 9), 12: (12, 6, 4, 1), 13: (13, 4, 3, 1), 14: (14, 5, 3, 1),
             15: (15, 14), 16: (16, 15, 13, 4), 17: (17, 14), 18: (18, 11), 19: (19, 6, 2, 1),
             20: (20, 17), 21: (21, 19), 22: (22, 21), 23: (23, 18), 24: (24, 23, 22, 17)}


def fail(message, code=1):
    print(f"SCAN FAIL {message}")
    sys.exit(code)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}", 2)
    with open(path) as file:
        return file.read()


def verilog_name(name):
    """A database name as an escaped Verilog identifier."""
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def ports(header, body):
    """Directions and widths of a module's ports, in header order."""
    names = [name.strip() for name in header.split(",") if name.strip()]
    found = {}
    for direction, _, high, low, listed in DECLARATION.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in listed.split(","):
            found[name.strip()] = (direction, width, int(high) if high else None, int(low) if low else None)
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"ports without a declaration: {missing[:5]}", 2)
    return [(name, *found[name]) for name in names]


def lfsr(order, state, length):
    """length bits of the maximal-length sequence of this order from a non-zero state."""
    taps = LFSR_TAPS[order]
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (order - tap)) & 1
        state = (state >> 1) | (feedback << (order - 1))
    return bits


def run_logged(command, log_path, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} stopped after {timeout} s")
    with open(log_path, "w") as file:
        file.write(result.stdout + result.stderr)
    return result, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains", action="append", default=[],
                        help="chain report of a hardened block whose segments the top's chains pass through")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", default=os.path.join(PROJECT, "tb", "models"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", type=int, default=0, help="bits after the fill, default the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of the build and the run")
    parser.add_argument("--jobs", type=int, default=3, help="threads of the Verilator build")
    parser.add_argument("--cflags", default="-O0", help="C++ optimization of the simulation, where -O0 builds fastest")
    parser.add_argument("--fault", choices=("swap", "skip"),
                        help="simulate a copy of the first netlist in which two neighbouring flops of the first "
                             "chain trade names (swap) or one is left out of it (skip), to see the check fail")
    parser.add_argument("--fault-block", action="store_true",
                        help="take the two flops from the first block segment of the first chain, in the "
                             "block's netlist (the last --netlist)")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set", 2)
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    for tool in ("verilator", "yosys"):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            fail(f"{tool} is not on PATH", 2)

    # Chain reports
    report = json.loads(read(options.chains))
    chains = report["chains"]
    if not chains:
        fail("the chain report has no chains", 2)
    clocks = sorted({chain["clock"] for chain in chains})
    for chain in chains:
        if chain["length"] < 1 or chain["length"] != sum(element["length"] for element in chain["elements"]):
            fail(f"chain {chain['index']}: its length does not add up in the report", 2)
    blocks = {}
    for path in options.block_chains:
        block = json.loads(read(path))
        blocks[block["design"]] = block["chains"]

    def block_chain(element):
        """The block's own chain that a segment of the top passes through."""
        if element["macro"] not in blocks:
            fail(f"segment {element['name']}: no chain report of {element['macro']} given", 2)
        found = [chain for chain in blocks[element["macro"]]
                 if chain["scan_in"] == element["scan_in"] and chain["scan_out"] == element["scan_out"]]
        if len(found) != 1:
            fail(f"segment {element['name']}: {element['macro']} has no chain from {element['scan_in']} "
                 f"to {element['scan_out']}", 2)
        inner = found[0]
        if inner["length"] != element["length"] or inner["inversions"] != element["inversions"]:
            fail(f"segment {element['name']}: length or inversions differ from {element['macro']}'s report", 2)
        return inner

    # Netlists, with the fault if one is asked for
    netlist_text = {path: read(path) for path in options.netlist}
    os.makedirs(options.work, exist_ok=True)
    if options.fault:
        elements = chains[0]["elements"]
        target = options.netlist[0]
        if options.fault_block:
            segments = [element for element in elements if element["kind"] == "segment"]
            if not segments or len(options.netlist) < 2:
                fail("fault: no block segment in the first chain, or no block netlist", 2)
            elements = block_chain(segments[0])["elements"]
            target = options.netlist[-1]
        middle = len(elements) // 2
        while middle + 2 < len(elements) and any(element["kind"] != "flop" for element in elements[middle:middle + 2]):
            middle += 1
        if middle + 2 >= len(elements):
            fail("no two neighbouring flops for the fault", 2)
        one, two = (verilog_name(element["name"]) for element in elements[middle:middle + 2])
        text = netlist_text[target]
        if options.fault == "swap":
            if text.count(one + " (") != 1 or text.count(two + " (") != 1:
                fail("fault: flops not found in the netlist", 2)
            text = text.replace(one + " (", "\x00").replace(two + " (", one + " (").replace("\x00", two + " (")
            print(f"FAULT {one.strip()} and {two.strip()} trade names")
        else:
            statement = re.compile(re.escape(one) + r"\s*\(.*?\);", re.S)
            found = statement.search(text)
            source = re.search(r"\.SI\(([^()]*?)\s*\)", found.group(0)) if found else None
            found_two = re.compile(re.escape(two) + r"\s*\(.*?\);", re.S).search(text)
            if not source or not found_two:
                fail("fault: flops not found in the netlist", 2)
            patched = re.sub(r"\.SI\([^()]*?\s*\)", f".SI({source.group(1)} )", found_two.group(0))
            text = text[:found_two.start()] + patched + text[found_two.end():]
            print(f"FAULT {two.strip()} takes its SI from the input of {one.strip()}, which drops out of its chain")
        position = options.netlist.index(target)
        netlist_text.pop(target)
        target = os.path.join(options.work, "fault_" + os.path.basename(target))
        with open(target, "w") as file:
            file.write(text)
        netlist_text[target] = text
        options.netlist[position] = target
    defined = {}
    used = set()
    for path, text in netlist_text.items():
        for name, header, body in MODULE.findall(text):
            defined[name] = (header, body)
        used.update(cell for cell, _ in INSTANCE.findall(text) if cell not in ("module", "wire", "input", "output"))
    if options.top not in defined:
        fail(f"module {options.top} is in none of the netlists", 2)

    # Cell models from the kit's Liberty functions; cells without one (the
    # clock gate's statetable) and the macros come from the project's models
    kit_cells = sorted(cell for cell in used - set(defined) if CELL.match(cell))
    flavours = sorted({CELL.match(cell).group(2) for cell in kit_cells})
    libraries = []
    for flavour in flavours:
        found = sorted(path for path in glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{VT_LIBRARY[flavour]}_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
        if not found:
            fail(f"no {VT_LIBRARY[flavour]} Liberty in {library_dir}", 2)
        libraries.extend(found)
    cells_path = os.path.join(options.work, "cells.v")
    script_path = os.path.join(options.work, "cells.ys")
    with open(script_path, "w") as file:
        for path in libraries:
            file.write(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n")
        file.write("select -none\n")
        for cell in kit_cells:
            file.write(f"select -add {cell}\n")
        file.write(f"write_verilog -noattr -selected {cells_path}\n")
    if os.path.exists(cells_path):
        os.remove(cells_path)
    result, _ = run_logged(["yosys", "-q", "-s", script_path], os.path.join(options.work, "cells.log"), 600)
    if result.returncode:
        fail("yosys could not model the cells from Liberty, see cells.log", 2)
    modelled = {name: (header, body) for name, header, body in MODULE.findall(read(cells_path))}
    outputs_of = {name: [pin[0] for pin in ports(header, body) if pin[1] == "output"]
                  for name, (header, body) in modelled.items()}
    models = []
    for cell in sorted(used - set(defined) - set(modelled)):
        for suffix in (".sv", ".v"):
            path = os.path.join(options.models, cell + suffix)
            if os.path.isfile(path):
                models.append(path)
                break
        else:
            fail(f"no model for {cell}: neither a Liberty function nor a file in {options.models}", 2)

    # Elements to sample, each with its depth and inversions from scan_in
    samples = []
    for position, chain in enumerate(chains):
        depth = 0
        inversions = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                pins = outputs_of.get(element["master"], [])
                if len(pins) != 1:
                    fail(f"{element['master']}: no single output to sample", 2)
                depth += element["length"]
                inversions += element["inversions"]
                samples.append((position, element["name"], f"dut.{verilog_name(element['name'])}.{pins[0]}",
                                depth, inversions, True))
                continue
            if element["kind"] != "segment":
                fail(f"chain {chain['index']}: element {element['name']} of unknown kind {element['kind']}", 2)
            instance = f"dut.{verilog_name(element['name'])}"
            for inner in block_chain(element)["elements"]:
                if inner["kind"] != "flop":
                    fail(f"{element['macro']}: nested segment {inner['name']}", 2)
                pins = outputs_of.get(inner["master"], [])
                if len(pins) != 1:
                    fail(f"{inner['master']}: no single output to sample", 2)
                depth += inner["length"]
                inversions += inner["inversions"]
                samples.append((position, f"{element['name']}/{inner['name']}",
                                f"{instance}.{verilog_name(inner['name'])}.{pins[0]}", depth, inversions, True))
            samples.append((position, f"{element['name']}/{element['scan_out']}",
                            f"{instance}.{element['scan_out']}", depth, inversions, False))
        if depth != chain["length"] or inversions != chain["inversions"]:
            fail(f"chain {chain['index']}: its elements give {depth} flops and {inversions} inversions, "
                 f"the report {chain['length']} and {chain['inversions']}", 2)

    # Pattern: disjoint stretches of one maximal-length sequence, one per
    # chain, so that every window of at least `order` bits occurs once. The
    # last `window` shifts are sampled, and the window grows until every flop
    # of the netlist, inversions included, expects bits of its own.
    longest = max(chain["length"] for chain in chains)
    cycles = longest + max(options.pattern or longest, 48)
    order = max(12, math.ceil(math.log2(len(chains) * cycles + 1)))
    if order not in LFSR_TAPS:
        fail(f"no LFSR of order {order}", 2)
    start = random.Random(options.seed).randrange(1, 1 << order)
    sequence = lfsr(order, start, len(chains) * cycles)
    streams = [sequence[position * cycles:(position + 1) * cycles] for position in range(len(chains))]
    flops = sum(1 for sample in samples if sample[5])
    for window in range(order, 48):
        expected = [tuple(streams[position][shift - depth] ^ (inversions & 1) for shift in range(cycles - window + 1, cycles + 1))
                    for position, _, _, depth, inversions, _ in samples]
        if len({signature for sample, signature in zip(samples, expected) if sample[5]}) == flops:
            break
    else:
        fail("no window of samples tells every flop apart", 2)
    stimulus = [[streams[position][cycle] for position in range(len(chains))] for cycle in range(cycles)]

    top_ports = ports(*defined[options.top])
    widths = {name: (width, high, low) for name, direction, width, high, low in top_ports}

    def bit_of(port_bit):
        match = re.match(r"^(\w+)\[(\d+)\]$", port_bit)
        if match:
            name, index = match.group(1), int(match.group(2))
        else:
            name, index = port_bit, None
        if name not in widths:
            fail(f"{options.top} has no port {port_bit}", 2)
        width, high, low = widths[name]
        if index is None:
            return name, 0
        if not min(high, low) <= index <= max(high, low):
            fail(f"{options.top} has no port {port_bit}", 2)
        return name, index - min(high, low)

    inputs = [bit_of(chain["scan_in"]) for chain in chains]
    outputs = [bit_of(chain["scan_out"]) for chain in chains]
    for clock in clocks:
        if clock not in widths:
            fail(f"{options.top} has no clock port {clock}", 2)
    if "scan_en" not in widths:
        fail(f"{options.top} has no port scan_en", 2)
    stimulus_path = os.path.join(options.work, "stimulus.mem")
    with open(stimulus_path, "w") as file:
        for row in stimulus:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Testbench
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, width, high, low in top_ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("  integer sampled;")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in top_ports)
    lines.append(f"  {options.top} dut (\n    {connections});")
    lines.append("")
    lines.append("  initial begin")
    for name, direction, width, high, low in top_ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines.append("    scan_en = 1;")
    lines.append(f"    $readmemb(\"{stimulus_path}\", pattern);")
    lines.append(f"    log = $fopen(\"{os.path.join(options.work, 'scan_out.txt')}\", \"w\");")
    lines.append(f"    sampled = $fopen(\"{os.path.join(options.work, 'samples.txt')}\", \"w\");")
    half = PERIOD_NS / 2
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain, (name, index) in zip(range(len(chains)), inputs):
        lines.append(f"      {name}[{index}] = pattern[cycle][{chain}];" if widths[name][0] > 1 else f"      {name} = pattern[cycle][{chain}];")
    lines.append(f"      #{half};")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append(f"      #{half};")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    scan_outs = ", ".join(f"{name}[{index}]" if widths[name][0] > 1 else name for name, index in reversed(outputs))
    lines.append(f"      $fdisplay(log, \"%b\", {{{scan_outs}}});")
    lines.append(f"      if (cycle >= {cycles - window}) begin")
    for start in range(0, len(samples), 256):
        group = ", ".join(sample[2] for sample in samples[start:start + 256])
        lines.append(f"        $fdisplay(sampled, \"%b\", {{{group}}});")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $fclose(sampled);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench_path = os.path.join(options.work, "scan_shift_tb.sv")
    with open(bench_path, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Build and run. Unset bits start random, so a chain that depends on a
    # state that shift doesn't set is likely to fail.
    build_dir = os.path.join(options.work, "obj")
    sources = [bench_path] + [cells_path] + models + options.netlist
    command = ["verilator", "--binary", "-O1", "--timing", "--top-module", "scan_shift_tb",
               "--Mdir", build_dir, "-o", "scan_shift", "-j", str(options.jobs), "--build-jobs", str(options.jobs),
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-CFLAGS", options.cflags] + sources
    compiled, compile_seconds = run_logged(command, os.path.join(options.work, "compile.log"), options.timeout)
    if compiled.returncode:
        print("\n".join(line for line in compiled.stderr.splitlines() if "%Error" in line)[:2000])
        fail("verilator failed, see compile.log")
    output_path = os.path.join(options.work, "scan_out.txt")
    sample_path = os.path.join(options.work, "samples.txt")
    for path in (output_path, sample_path):
        if os.path.exists(path):
            os.remove(path)
    run, run_seconds = run_logged([os.path.join(build_dir, "scan_shift"), "+verilator+rand+reset+2",
                                   f"+verilator+seed+{options.seed}"], os.path.join(options.work, "run.log"),
                                  options.timeout)
    if run.returncode:
        fail(f"the simulation returned {run.returncode}, see run.log")

    # Compare
    observed = read(output_path).split()
    if len(observed) != cycles:
        fail(f"{len(observed)} cycles recorded, {cycles} expected")
    rows = read(sample_path).split()
    groups = math.ceil(len(samples) / 256)
    if len(rows) != window * groups:
        fail(f"{len(rows)} sample rows recorded, {window * groups} expected")
    held = ["".join(rows[shift * groups:(shift + 1) * groups]) for shift in range(window)]
    misplaced = {}
    for number, (sample, signature) in enumerate(zip(samples, expected)):
        seen_bits = "".join(held[shift][number] for shift in range(window))
        wanted = "".join(str(bit) for bit in signature)
        if seen_bits != wanted:
            misplaced.setdefault(sample[0], []).append((sample[1], seen_bits, wanted))
    failures = 0
    for position, chain in enumerate(chains):
        length = chain["length"]
        parity = chain["inversions"] % 2
        column = len(chains) - 1 - position
        stream = [line[column] for line in observed]
        unknown = [cycle for cycle in range(length - 1, cycles) if stream[cycle] not in "01"]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if stream[cycle] in "01" and int(stream[cycle]) != stimulus[cycle - length + 1][position] ^ parity]
        label = f"chain {chain['index']} ({chain['clock']}, {chain['scan_in']} to {chain['scan_out']}, {length} flops)"
        sampled_count = sum(1 for sample in samples if sample[0] == position)
        wrong_places = misplaced.get(position, [])
        if not unknown and not wrong and not wrong_places:
            print(f"SCAN PASS {label}: {cycles - length + 1} bits out and {sampled_count} elements "
                  f"as predicted over {window} shifts")
            continue
        failures += 1
        if wrong_places:
            print(f"SCAN FAIL {label}: {len(wrong_places)} of {sampled_count} elements show other bits than "
                  f"their place in the report gives")
            for name, value, wanted in wrong_places[:4]:
                print(f"  {name} shows {value}, expected {wanted}")
        if not unknown and not wrong:
            continue
        print(f"SCAN FAIL {label}: {len(unknown)} unknown and {len(wrong)} wrong bits after the fill")
        first = sorted(unknown + wrong)[0]
        print(f"  first at cycle {first}: {stream[first]}, expected {stimulus[first - length + 1][position] ^ parity}")

        # The delay and inversion that the stream shows, if any
        known = [cycle for cycle in range(cycles) if stream[cycle] in "01"]
        fit = None
        for delay in range(1, cycles - 31):
            checked = [cycle for cycle in known if cycle >= delay - 1]
            if len(checked) < 32:
                break
            flip = int(stream[checked[0]]) ^ stimulus[checked[0] - delay + 1][position]
            if all(int(stream[cycle]) ^ stimulus[cycle - delay + 1][position] == flip for cycle in checked):
                fit = (delay, flip)
                break
        if fit:
            print(f"  the stream fits a chain of {fit[0]} flops with {'an odd' if fit[1] else 'an even'} number of inversions")
        else:
            print("  the stream fits no chain length")

    print(f"FIGURE scan_shift_cycles {cycles}")
    print(f"FIGURE scan_shift_sampled {len(samples)}")
    print(f"FIGURE scan_shift_sampled_flops {sum(1 for sample in samples if sample[5])}")
    print(f"FIGURE scan_shift_compile_s {compile_seconds:.1f}")
    print(f"FIGURE scan_shift_run_s {run_seconds:.1f}")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"SCAN PASS {len(chains)} chains of {options.top}, {sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
