#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist against its chain report, in Icarus
"""usage: scan_shift.py --top MODULE --chains REPORT.json --netlist FILE [--netlist FILE ...] --work DIR

Every chain is loaded with a pseudo-random pattern and unloaded while the
next one goes in, with scan_en high and every clock at 100 MHz. Each bit at
scan_out must equal the bit shifted in length - 1 cycles earlier, inverted
once for each inversion along the chain, and after the last shift each
element of the report must hold the bit that its place predicts. The exit
status is 1 on a mismatch and 2 when the run can't be set up.
"""
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", re.S | re.M)
EMPTY_MODULE = re.compile(r"^\s*module\s+(\w+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)

# Output delay of flops and latches. The kit's models switch in zero time, so
# a flop behind a deeper clock branch would take the new value of the flop
# before it. 20 ps is far more than any number of zero-delay clock buffers.
CLOCK_TO_OUTPUT_NS = 0.02
PERIOD_NS = 10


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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", default=os.path.join(PROJECT, "tb", "models"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", type=int, default=0, help="bits after the fill, default the longest chain")
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--fault", choices=("swap", "skip"),
                        help="simulate a copy of the first netlist in which two neighbouring flops of the first "
                             "chain trade names (swap) or one is left out of it (skip), to see the check fail")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set", 2)
    kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    for path in kit_files:
        read(path)
    if len(kit_files) < 6:
        fail(f"kit cell models not found in {kit_dir}", 2)
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            fail(f"{tool} is not on PATH", 2)

    # Chain report
    report = json.loads(read(options.chains))
    chains = report["chains"]
    if not chains:
        fail("the chain report has no chains", 2)
    clocks = sorted({chain["clock"] for chain in chains})
    for chain in chains:
        if chain["length"] < 1 or chain["length"] != sum(element["length"] for element in chain["elements"]):
            fail(f"chain {chain['index']}: its length does not add up in the report", 2)

    # Netlists, the kit's cells and the project's macro models
    netlist_text = {path: read(path) for path in options.netlist}
    os.makedirs(options.work, exist_ok=True)
    if options.fault:
        first = options.netlist[0]
        elements = chains[0]["elements"]
        middle = len(elements) // 2
        while middle + 2 < len(elements) and any(element["kind"] != "flop" for element in elements[middle:middle + 2]):
            middle += 1
        if middle + 2 >= len(elements):
            fail("no two neighbouring flops for the fault", 2)
        one, two = (verilog_name(element["name"]) for element in elements[middle:middle + 2])
        text = netlist_text[first]
        if options.fault == "swap":
            if text.count(one + " (") != 1 or text.count(two + " (") != 1:
                fail("fault: flops not found in the netlist", 2)
            text = text.replace(one + " (", "\x00").replace(two + " (", one + " (").replace("\x00", two + " (")
            print(f"FAULT {one.strip()} and {two.strip()} trade names")
        else:
            statement = re.compile(re.escape(one) + r"\s*\(.*?\);", re.S)
            found = statement.search(text)
            source = re.search(r"\.SI\(([^()]*?)\s*\)", found.group(0)) if found else None
            target = re.compile(re.escape(two) + r"\s*\(.*?\);", re.S).search(text)
            if not source or not target:
                fail("fault: flops not found in the netlist", 2)
            patched = re.sub(r"\.SI\([^()]*?\s*\)", f".SI({source.group(1)} )", target.group(0))
            text = text[:target.start()] + patched + text[target.end():]
            print(f"FAULT {two.strip()} takes its SI from the input of {one.strip()}, which drops out of chain {chains[0]['index']}")
        netlist_text.pop(first)
        first = os.path.join(options.work, "fault_" + os.path.basename(first))
        with open(first, "w") as file:
            file.write(text)
        netlist_text[first] = text
        options.netlist[0] = first
    defined = {}
    used = set()
    for path, text in netlist_text.items():
        for name, header, body in MODULE.findall(text):
            defined[name] = (header, body)
        used.update(cell for cell, _ in INSTANCE.findall(text) if cell not in ("module", "wire", "input", "output"))
    if options.top not in defined:
        fail(f"module {options.top} is in none of the netlists", 2)

    kit = {}
    for path in kit_files:
        text = read(path)
        for name, header, body in MODULE.findall(text):
            kit[name] = (header, body)
        for name in EMPTY_MODULE.findall(text):
            kit[name] = ("", "")

    wrappers = ["`timescale 1ns/1ps"]
    outputs_of = {}
    models = []
    for cell in sorted(used - set(defined)):
        match = CELL.match(cell)
        if match:
            base = f"{match.group(1)}_ASAP7_75t_R"
            if base not in kit:
                fail(f"no kit model for {cell}", 2)
            if match.group(2) == "R":
                if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                    fail(f"{cell}: an RVT register gets no output delay here", 2)
                continue
            header, body = kit[base]
            pins = ports(header, body) if header else []
            outputs_of[cell] = [pin[0] for pin in pins if pin[1] == "output"]
            sequential = bool(re.match(r"(DFF|SDF|DHL|DLL)", cell))
            lines = [f"module {cell} ({', '.join(pin[0] for pin in pins)});"]
            for name, direction, *_ in pins:
                lines.append(f"  {direction} {name};")
            connections = []
            for name, direction, *_ in pins:
                if sequential and direction == "output":
                    lines.append(f"  wire {name}_model;")
                    lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {name} = {name}_model;")
                    connections.append(f".{name}({name}_model)")
                else:
                    connections.append(f".{name}({name})")
            if pins:
                lines.append(f"  {base} model ({', '.join(connections)});")
            lines.append("endmodule")
            wrappers.extend(lines)
        else:
            path = os.path.join(options.models, f"{cell}.sv")
            if not os.path.isfile(path):
                path = os.path.join(options.models, f"{cell}.v")
            if not os.path.isfile(path):
                fail(f"no model for {cell} in {options.models}", 2)
            models.append(path)
    wrapper_path = os.path.join(options.work, "cells.v")
    with open(wrapper_path, "w") as file:
        file.write("\n".join(wrappers) + "\n")

    # Pattern
    longest = max(chain["length"] for chain in chains)
    cycles = longest + (options.pattern or longest)
    generator = random.Random(options.seed)
    stimulus = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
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
    stimulus_path = os.path.join(options.work, "stimulus.mem")
    with open(stimulus_path, "w") as file:
        for row in stimulus:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Probes: the output of every element after the last shift, and the
    # value that the report's order predicts there
    probes = []
    for position, chain in enumerate(chains):
        depth = 0
        inversions = 0
        for element in chain["elements"]:
            depth += element["length"]
            inversions += element["inversions"]
            if element["kind"] == "flop":
                pins = outputs_of.get(element["master"], [])
                if len(pins) != 1:
                    fail(f"{element['master']}: no single output to probe", 2)
                pin = pins[0]
            else:
                pin = element["scan_out"]
            expected = stimulus[cycles - depth][position] ^ (inversions % 2)
            probes.append((chain["index"], element["name"], f"dut.{verilog_name(element['name'])}.{pin}", expected))

    # Testbench
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, width, high, low in top_ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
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
    for clock in clocks:
        if clock not in widths:
            fail(f"{options.top} has no clock port {clock}", 2)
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
    samples = ", ".join(f"{name}[{index}]" if widths[name][0] > 1 else name for name, index in reversed(outputs))
    lines.append(f"      $fdisplay(log, \"%b\", {{{samples}}});")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append(f"    log = $fopen(\"{os.path.join(options.work, 'probes.txt')}\", \"w\");")
    for start in range(0, len(probes), 256):
        group = ", ".join(probe[2] for probe in probes[start:start + 256])
        lines.append(f"    $fdisplay(log, \"%b\", {{{group}}});")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench_path = os.path.join(options.work, "scan_shift_tb.v")
    with open(bench_path, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Compile and run
    sources = [bench_path, wrapper_path] + kit_files + models + options.netlist
    program = os.path.join(options.work, "scan_shift.vvp")
    started = time.time()
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program] + sources,
                              capture_output=True, text=True)
    with open(os.path.join(options.work, "compile.log"), "w") as file:
        file.write(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print("\n".join(compiled.stderr.splitlines()[:10]))
        fail("iverilog failed, see compile.log")
    compile_seconds = time.time() - started
    output_path = os.path.join(options.work, "scan_out.txt")
    probe_path = os.path.join(options.work, "probes.txt")
    for path in (output_path, probe_path):
        if os.path.exists(path):
            os.remove(path)
    started = time.time()
    try:
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation stopped after {options.timeout} s")
    with open(os.path.join(options.work, "run.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    if run.returncode:
        fail(f"vvp returned {run.returncode}, see run.log")
    run_seconds = time.time() - started

    # Compare
    observed = read(output_path).split()
    if len(observed) != cycles:
        fail(f"{len(observed)} cycles recorded, {cycles} expected")
    held = "".join(read(probe_path).split())
    if len(held) != len(probes):
        fail(f"{len(held)} probes recorded, {len(probes)} expected")
    misplaced = {}
    for (index, name, _, expected), value in zip(probes, held):
        if value != str(expected):
            misplaced.setdefault(index, []).append((name, value, expected))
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
        wrong_places = misplaced.get(chain["index"], [])
        if not unknown and not wrong and not wrong_places:
            print(f"SCAN PASS {label}: {cycles - length + 1} bits out and {len(chain['elements'])} elements as predicted")
            continue
        failures += 1
        if wrong_places:
            print(f"SCAN FAIL {label}: {len(wrong_places)} elements hold other values than the report's order gives")
            for name, value, expected in wrong_places[:4]:
                print(f"  {name} holds {value}, expected {expected}")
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
    print(f"FIGURE scan_shift_compile_s {compile_seconds:.1f}")
    print(f"FIGURE scan_shift_run_s {run_seconds:.1f}")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"SCAN PASS {len(chains)} chains of {options.top}, {sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
