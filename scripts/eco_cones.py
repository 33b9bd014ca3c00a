#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Reads the released and the patched synthesis netlists as Yosys JSON and
compares, endpoint by endpoint, the logic cone in front of every register
input, clock-gate input, macro input and output port. A cone is compared by
its value under random values of its leaves (register and macro outputs,
input ports and constants), which synthesis restructuring does not change.
Random values miss a difference that only a rare case makes (a count at
zero, one unit's decode), so every decision that rests on two cones being
equal (an endpoint left alone, an endpoint that a redrive mends, a released
net reused) is also proved by ABC's SAT sweep (yosys-abc), and one that is
not proved is taken as a difference. Sign-off's equivalence check then
proves the patched database against the patched synthesis. Where an
endpoint differs, both cones are walked back
together through gates of the same cell type, and a released net whose new
function is all that differs there takes a new driver (a redrive), so the
released gates behind it stay. Every other endpoint that differs, and every
new register, gets its whole cone copied as new cells.
The result is a JSON patch that flow/abarb_part/eco1.tcl applies to the
released database.

usage: eco_cones.py OLD.json NEW.json PATCH.json --liberty LIB ... [--prefix eco1_]
"""
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

# Lanes of the random simulation: a decode of one 8-bit address value is
# hit in about 16 of them
LANES = 4096
# New loads that a released net may take
MAX_REUSE_LOADS = 4
# Gates walked back from an endpoint in search of a net to redrive
MAX_REDRIVE_DEPTH = 12
MASK = (1 << LANES) - 1
# A gate output that is 1 in fewer lanes than this, or 0 in fewer, is rare:
# a decode of a ring frame, say, which random values never hit. A compare of
# a unit with the one in S0 is 1 in about 16 lanes and is not rare.
RARE_LANES = 1
FUNCTIONS = {}


def read_liberty(path):
    """Output functions of a Liberty file's cells, as Python callables"""
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                expression = re.sub(r"!", " ~", text).replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
                expression = expression.replace("v['0']", "0").replace("v['1']", "MASK")
                FUNCTIONS[(cell, pin)] = eval("lambda v: " + expression, {"MASK": MASK})


SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
FLOP = re.compile(r"^(DFF|SDF)")
# Buffers, which the flow removes after synthesis and builds again
BUFFER = re.compile(r"^(BUF|HB)")
# The flow swaps every plain flop for its scan twin after the floorplan
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}


def base_name(name):
    """A register's name without the Yosys cell-type suffix"""
    return name.split("$_", 1)[0] if "$_" in name else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
        if len(tops) != 1:
            sys.exit(f"eco_cones: {path} has {len(tops)} top modules")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        self.port_bit = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.driver[bit] = ("port", port, index)
                self.port_bit[(port, index)] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                sys.exit(f"eco_cones: cell {name} ({cell['type']}) has no pin directions; read the Liberty first")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
                    elif isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.names = {}
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or len(label) < len(self.names[bit]):
                        self.names[bit] = label
        self.memo = {}
        self.rename = {}
        self.registers = {base_name(name): name for name, cell in self.cells.items()
                          if SEQUENTIAL.match(cell["type"])}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def leaf(self, bit):
        """The leaf that drives a bit, or None for a gate output"""
        if not isinstance(bit, int):
            return ("const", bit)
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", source[1], source[2])
        _, name, pin, index = source
        if self.is_sequential(name):
            register = base_name(name)
            return ("register", self.rename.get(register, register), pin, index)
        return None

    def signature(self, bit):
        """The cone's value under random leaf values in every lane: equal
        functions give equal values. Two different functions that differ
        only on a rare input can share one, so a cone that reaches a new
        register counts as changed in any case, and equal values are
        proved (prove) before the patch relies on them."""
        key = bit if isinstance(bit, int) else ("c", bit)
        if key in self.memo:
            return self.memo[key]
        stack = [bit]
        while stack:
            current = stack[-1]
            current_key = current if isinstance(current, int) else ("c", current)
            if current_key in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const" and leaf[1] in ("0", "1"):
                    value = MASK if leaf[1] == "1" else 0
                else:
                    value = int.from_bytes(hashlib.shake_256(repr(leaf).encode()).digest(LANES // 8), "big")
                self.memo[current_key] = value
                stack.pop()
                continue
            _, name, out_pin, _ = self.driver[current]
            cell = self.cells[name]
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input"}
            missing = [b for b in inputs.values()
                       if (b if isinstance(b, int) else ("c", b)) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get((cell["type"], out_pin))
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {cell['type']}/{out_pin}")
            values = {pin: self.memo[b if isinstance(b, int) else ("c", b)] for pin, b in inputs.items()}
            self.memo[current_key] = function(values) & MASK
            stack.pop()
        return self.memo[key]

    def suspect(self, bit):
        """Whether a cone holds a rare gate output. Its signature then
        hides what the rare input does, so two such cones can share a
        signature and differ, and a net is never reused on that ground."""
        if not hasattr(self, "suspects"):
            self.suspects = {}
        stack = [bit]
        while stack:
            current = stack[-1]
            if not isinstance(current, int) or current in self.suspects:
                stack.pop()
                continue
            if self.leaf(current) is not None:
                self.suspects[current] = False
                stack.pop()
                continue
            _, name, _, _ = self.driver[current]
            cell = self.cells[name]
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
            missing = [b for b in inputs if b not in self.suspects]
            if missing:
                stack.extend(missing)
                continue
            ones = bin(self.signature(current)).count("1")
            rare = ones < RARE_LANES or ones > LANES - RARE_LANES
            self.suspects[current] = rare or any(self.suspects[b] for b in inputs)
            stack.pop()
        return bool(self.suspects.get(bit)) if isinstance(bit, int) else False

    def endpoints(self):
        """{key: bit} for every sequential input pin and output port bit"""
        found = {}
        for name, cell in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                register = base_name(name)
                for index, bit in enumerate(bits):
                    found[("register", self.rename.get(register, register), pin, index)] = bit
        for port, entry in self.ports.items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    found[("port", port, index)] = bit
        return found


# Conflicts that the proof may spend on one pair of nodes; a pair left
# undecided counts as differing
PROOF_CONFLICTS = 100000
TABLES = {}


def truth_table(cell_type, pin, inputs):
    """On-set rows of a cell output over its input pins, for BLIF"""
    key = (cell_type, pin, tuple(inputs))
    if key not in TABLES:
        rows = []
        for value in range(1 << len(inputs)):
            values = {name: MASK if value >> (len(inputs) - 1 - index) & 1 else 0
                      for index, name in enumerate(inputs)}
            if FUNCTIONS[(cell_type, pin)](values) & 1:
                rows.append(format(value, f"0{len(inputs)}b") if inputs else "")
        TABLES[key] = rows
    return TABLES[key]


def prove(old, new, pairs, substitute=None):
    """Indices of the pairs (old bit, new bit) whose functions of the shared
    leaves are proved equal by ABC's SAT sweep. The released side may take
    new drivers (substitute: released bit to patched bit). Random values
    cannot tell functions apart that differ only in a rare case, so every
    decision that rests on equal functions is proved here; a pair that is
    not proved counts as differing."""
    if not pairs:
        return set()
    substitute = substitute or {}
    lines = []
    inputs = {}
    done = set()

    def node(side, bit):
        netlist = old if side == "o" else new
        if side == "o" and bit in substitute:
            return node("n", substitute[bit])
        leaf = netlist.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const" and leaf[1] in ("0", "1"):
                return "const" + leaf[1]
            if leaf[0] in ("const", "undriven"):
                leaf = (leaf[0], side, bit)
            name = "i" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]
            inputs[name] = 1
            return name
        return f"{side}{bit}"

    stack = [("o", pair[0]) for pair in pairs] + [("n", pair[1]) for pair in pairs]
    while stack:
        side, current = stack.pop()
        if not isinstance(current, int):
            continue
        if side == "o" and current in substitute:
            stack.append(("n", substitute[current]))
            continue
        netlist = old if side == "o" else new
        if (side, current) in done or netlist.leaf(current) is not None:
            continue
        done.add((side, current))
        _, name, out_pin, _ = netlist.driver[current]
        cell = netlist.cells[name]
        pins = sorted(pin for pin in cell["connections"] if cell["port_directions"][pin] == "input")
        fanin = [cell["connections"][pin][0] for pin in pins]
        lines.append(".names " + " ".join([node(side, b) for b in fanin] + [f"{side}{current}"]))
        lines.extend(f"{row} 1" if pins else "1" for row in truth_table(cell["type"], out_pin, pins))
        stack.extend((side, b) for b in fanin)
    outputs = []
    for index, (old_bit, new_bit) in enumerate(pairs):
        outputs.append(f"m{index}")
        first, second = node("o", old_bit), node("n", new_bit)
        if first == second:
            lines.append(f".names m{index}")
        else:
            lines.append(f".names {first} {second} m{index}")
            lines.extend(["10 1", "01 1"])
    with tempfile.TemporaryDirectory() as folder:
        blif = os.path.join(folder, "miter.blif")
        aig = os.path.join(folder, "swept.aig")
        with open(blif, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(sorted(inputs)) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write(".names const0\n.names const1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; &get; &fraig -x -C {PROOF_CONFLICTS}; "
                                 f"&st; &w {aig}"], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(aig):
            sys.exit(f"eco_cones: the proof did not run: {result.stdout[-500:]} {result.stderr[-500:]}")
        with open(aig, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[4]) != len(pairs):
                sys.exit(f"eco_cones: the proof's result has {header[4:5]} outputs for {len(pairs)} pairs")
            for _ in range(int(header[3])):
                handle.readline()
            literals = [int(handle.readline()) for _ in range(len(pairs))]
    return {index for index, literal in enumerate(literals) if literal == 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--available", help="driven nets of the released database with their drivers (scripts/driven_nets.tcl)")
    args = parser.parse_args()
    for path in args.liberty:
        read_liberty(path)

    old = Netlist(args.old)
    new = Netlist(args.new)
    # Synthesis names a register after the wire it drives, so a new alias of
    # a released register renames it. Such pairs are matched by the
    # signatures of their inputs, with every unmatched register's name
    # hidden, then the patched netlist takes the released names.
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    if removed:
        for netlist, names in ((old, removed), (new, added)):
            netlist.rename = {name: "?" for name in names}
            netlist.memo = {}

        def inputs(netlist, register):
            cell = netlist.cells[netlist.registers[register]]
            return (cell["type"],) + tuple(
                (pin, tuple(netlist.signature(bit) for bit in bits))
                for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input")

        released_keys = {}
        for name in removed:
            released_keys.setdefault(inputs(old, name), []).append(name)
        pairs = {}
        for name in added:
            matches = released_keys.get(inputs(new, name), [])
            if len(matches) == 1:
                pairs[name] = matches[0]
        if len(set(pairs.values())) != len(pairs):
            sys.exit("eco_cones: two patched registers match one released register")
        old.rename = {}
        old.memo = {}
        new.rename = dict(pairs)
        new.memo = {}
        for new_name, old_name in pairs.items():
            new.registers[old_name] = new.registers.pop(new_name)
            print(f"eco_cones: {new_name} is the released {old_name}")
        removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch, which this ECO does not handle: {removed[:5]}")
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    for key in old_ends:
        if key[0] == "port" and key not in new_ends:
            sys.exit(f"eco_cones: output port {key} is gone")
    for port, entry in new.ports.items():
        if port not in old.ports or len(old.ports[port]["bits"]) != len(entry["bits"]):
            sys.exit(f"eco_cones: port {port} differs; the partition's ports may not change")

    added_registers = sorted(set(new.registers) - set(old.registers))
    reach = {}

    def reaches_new(bit):
        """Whether a bit's cone reaches a register that the patch adds"""
        stack = [bit]
        while stack:
            current = stack[-1]
            if not isinstance(current, int) or current in reach:
                stack.pop()
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                reach[current] = leaf[0] == "register" and leaf[1] in added_registers
                stack.pop()
                continue
            _, name, _, _ = new.driver[current]
            cell = new.cells[name]
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
            missing = [b for b in inputs if b not in reach]
            if missing:
                stack.extend(missing)
                continue
            reach[current] = any(reach[b] for b in inputs)
            stack.pop()
        return bool(reach.get(bit)) if isinstance(bit, int) else False

    changed = []
    for key, bit in sorted(new_ends.items(), key=lambda item: repr(item[0])):
        if key[0] == "register" and key[1] in added_registers:
            changed.append(key)
            continue
        if key not in old_ends:
            sys.exit(f"eco_cones: endpoint {key} has no released counterpart")
        if new.signature(bit) != old.signature(old_ends[key]) or reaches_new(bit):
            changed.append(key)
    # Endpoints that read the same under random values are proved equal;
    # the rest change (a register whose new function differs only where a
    # unit's count is zero read the same in every lane)
    alike = [key for key in sorted(new_ends, key=repr) if key not in changed and key in old_ends]
    proved = prove(old, new, [(old_ends[key], new_ends[key]) for key in alike])
    unproved = [key for index, key in enumerate(alike) if index not in proved]
    print(f"eco_cones: {len(alike)} endpoints read alike, {len(proved)} proved equal, {len(unproved)} not")
    changed = sorted(changed + unproved, key=repr)
    changed_ports = [key for key in changed if key[0] == "port"]
    if changed_ports:
        sys.exit(f"eco_cones: output ports change behaviour: {changed_ports[:5]}")

    # Driven nets of the released database, each with its driver
    available = None
    if args.available:
        available = {}
        with open(args.available) as handle:
            for line in handle:
                fields = line.replace("\\", "").split()
                if fields:
                    available[fields[0]] = fields[1] if len(fields) > 1 else None

    # Redrives: a released net whose function changes, where the gates
    # between it and a changed endpoint are the same in both netlists,
    # takes a new driver. A shared select, say, then changes once instead
    # of every mux behind it being copied.
    redrive = {}
    forbidden = set()

    def root(netlist, bit):
        """A net with the synthesis buffers in front of it passed through"""
        while isinstance(bit, int) and netlist.leaf(bit) is None:
            _, name, _, _ = netlist.driver[bit]
            cell = netlist.cells[name]
            if not BUFFER.match(cell["type"]):
                break
            bit = cell["connections"]["A"][0]
        return bit

    def can_redrive(old_bit, new_bit):
        if not isinstance(old_bit, int) or not isinstance(new_bit, int) or old_bit in forbidden:
            return False
        if old.leaf(old_bit) is not None:
            return False
        leaf = new.leaf(new_bit)
        if leaf is not None and leaf[0] not in ("register", "port"):
            return False
        if old_bit not in old.names:
            return False
        # The database must still have the net on its synthesis driver
        if available is not None and available.get(old.names[old_bit], "") != old.driver[old_bit][1]:
            return False
        if old_bit in redrive and new.signature(redrive[old_bit]) != new.signature(new_bit):
            return False
        return True

    def walk(old_bit, new_bit, depth, found):
        """Redrive points below a differing pair of nets, or None"""
        if depth > MAX_REDRIVE_DEPTH or not isinstance(old_bit, int) or not isinstance(new_bit, int):
            return None
        old_bit = root(old, old_bit)
        new_bit = root(new, new_bit)
        if old.leaf(old_bit) is not None or new.leaf(new_bit) is not None:
            return None
        _, old_name, old_pin, _ = old.driver[old_bit]
        _, new_name, new_pin, _ = new.driver[new_bit]
        old_cell = old.cells[old_name]
        new_cell = new.cells[new_name]
        if old_cell["type"] != new_cell["type"] or old_pin != new_pin:
            return None
        differing = []
        for pin, bits in new_cell["connections"].items():
            if new_cell["port_directions"][pin] != "input":
                continue
            pair = (root(old, old_cell["connections"][pin][0]), root(new, bits[0]))
            if old.suspect(pair[0]) or new.suspect(pair[1]):
                return None
            if old.signature(pair[0]) != new.signature(pair[1]):
                differing.append(pair)
        if not differing:
            return None
        points = dict(found)
        for pair in differing:
            below = walk(pair[0], pair[1], depth + 1, points)
            if below is not None:
                points = below
            elif can_redrive(*pair) and (pair[0] not in points or
                                         new.signature(points[pair[0]]) == new.signature(pair[1])):
                points[pair[0]] = pair[1]
            else:
                return None
        return points

    # The released netlist with the redrives in place: endpoints that it now
    # matches need no copy. A net whose redrive breaks an endpoint that the
    # patch leaves alone is barred, and the walk looks again further up.
    def cone_nets(bit):
        nets = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in nets:
                continue
            nets.add(current)
            if old.leaf(current) is None:
                _, name, _, _ = old.driver[current]
                cell = old.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        stack.extend(bits)
        return nets

    def follow(bits):
        """Released nets that the given nets reach through gates"""
        reached = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            for name, _, _ in old.loads.get(bit, []):
                if old.is_sequential(name):
                    continue
                cell = old.cells[name]
                for pin, outs in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for out in outs:
                            if isinstance(out, int) and out not in reached:
                                reached.add(out)
                                stack.append(out)
        return reached

    plain_memo = old.memo
    plain_signatures = {key: old.signature(bit) for key, bit in old_ends.items()}
    while True:
        old.memo = plain_memo
        redrive = {}
        for key in changed:
            if key[0] != "register" or key[1] in added_registers:
                continue
            points = walk(old_ends[key], new_ends[key], 0, redrive)
            if points is not None:
                redrive = points
        # Every released copy of a redriven signal (synthesis duplicates a
        # select for its loads) takes the same new driver. Buffers are passed
        # through at the copy's root instead.
        copies = {}
        for bit, source in old.driver.items():
            if source[0] == "cell" and not old.is_sequential(source[1]) \
                    and not BUFFER.match(old.cells[source[1]]["type"]):
                copies.setdefault(old.signature(bit), []).append(bit)
        for bit, source in list(redrive.items()):
            for other in copies.get(old.signature(bit), []):
                if other not in redrive and other not in forbidden and can_redrive(other, source) \
                        and not old.suspect(other):
                    redrive[other] = source
        old.memo = {bit: new.signature(source) for bit, source in redrive.items()}
        # An endpoint that the patch leaves alone is broken where its value
        # changes under random values, or where a redriven net reaches it
        # and its released cone with the new drivers in place is not proved
        # equal, since random values miss a difference that only a rare case
        # makes
        reached = set(redrive) | follow(redrive)
        broken = [key for key, bit in old_ends.items()
                  if key not in changed and key in new_ends and old.signature(bit) != plain_signatures[key]]
        behind = [key for key, bit in old_ends.items()
                  if key not in changed and key in new_ends and key not in broken and bit in reached]
        proved = prove(old, new, [(old_ends[key], new_ends[key]) for key in behind], redrive)
        broken += [key for index, key in enumerate(behind) if index not in proved]
        if not broken:
            break
        barred = set()
        for key in broken:
            barred |= cone_nets(old_ends[key]) & set(redrive)
        if not barred - forbidden:
            sys.exit(f"eco_cones: redrives break {broken[:3]} and none of them can be barred")
        forbidden |= barred
    # A changed endpoint follows from the redrives where the released cone
    # with the new drivers in place is proved equal to the patched one
    follows = [key for key in changed
               if key[0] == "register" and key[1] not in added_registers and redrive and
               old.signature(old_ends[key]) == new.signature(new_ends[key])]
    proved = prove(old, new, [(old_ends[key], new_ends[key]) for key in follows], redrive)
    if len(proved) != len(follows):
        print(f"eco_cones: {len(follows) - len(proved)} endpoints read alike with the redrives but are not proved")
    following = {key for index, key in enumerate(follows) if index in proved}
    still_changed = [key for key in changed if key not in following]
    if redrive:
        print(f"eco_cones: {len(redrive)} released nets redriven, "
              f"{len(changed) - len(still_changed)} changed endpoints follow from them")
    changed = still_changed
    redrive_sources = set(redrive.values())

    # Released gate outputs by signature, with the redrives in place: a cone
    # stops at a net that the released netlist already computes, and takes
    # the database's net of that name. A redriven net is never reused: its
    # new driver is being built. Nor is a net that a redriven net reaches
    # through gates: its value follows the new driver, and reused in the new
    # driver's own cone it closed a combinational loop (a released NAND2 read
    # by the copied cone of the redriven select that feeds it).
    downstream = follow(redrive)
    if downstream:
        print(f"eco_cones: {len(downstream)} released nets follow a redriven one and are not reused")
    released = {}
    released_bits = {}
    for bit, source in old.driver.items():
        if source[0] == "cell" and not old.is_sequential(source[1]) and bit in old.names \
                and bit not in redrive and bit not in downstream and not old.suspect(bit):
            if available is None or old.names[bit] in available:
                released.setdefault(old.signature(bit), old.names[bit])
                released_bits.setdefault(old.signature(bit), bit)
    # Patched nets whose released namesake by signature is not proved equal
    unreusable = set()

    def reusable(bit):
        return isinstance(bit, int) and new.leaf(bit) is None and new.signature(bit) in released \
            and bit not in redrive_sources and bit not in unreusable and not new.suspect(bit)

    # Copy the cones: every gate between a changed endpoint and its leaves
    gates = {}
    order = []
    net_names = {}

    def net_of(bit):
        if reusable(bit):
            return {"released_net": released[new.signature(bit)]}
        leaf = new.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                if bit not in ("0", "1"):
                    sys.exit(f"eco_cones: constant {bit!r} in a copied cone")
                return {"const": int(bit)}
            if leaf[0] == "undriven":
                sys.exit(f"eco_cones: undriven bit {bit} in a copied cone")
            if leaf[0] == "port":
                return {"port": leaf[1], "index": leaf[2],
                        "width": len(new.ports[leaf[1]]["bits"])}
            _, register, pin, index = leaf
            full = new.registers[register]
            cell = new.cells[full]
            width = len(cell["connections"][pin])
            pin_name = pin if width == 1 else f"{pin}[{index}]"
            if register in added_registers:
                return {"new_register": full, "pin": pin_name}
            return {"register": old.registers[register], "pin": pin_name}
        if bit not in net_names:
            net_names[bit] = f"{args.prefix}net_{len(net_names)}"
        return {"net": net_names[bit]}

    # A released net takes few new loads: one that a copied cone would load
    # more heavily (a shared decode term, say) is copied instead, since its
    # driver is sized and placed for its released loads
    def copy_cones():
        """The copied gates in order, and the nets that they and the
        endpoints read"""
        while True:
            gates.clear()
            order.clear()
            stack = [new_ends[key] for key in changed] + sorted(redrive_sources)
            seen = set()
            while stack:
                bit = stack.pop()
                if not isinstance(bit, int) or bit in seen or new.leaf(bit) is not None:
                    continue
                if reusable(bit):
                    continue
                seen.add(bit)
                _, name, _, _ = new.driver[bit]
                if name in gates:
                    continue
                gates[name] = f"{args.prefix}{len(gates)}"
                order.append(name)
                cell = new.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        stack.extend(bits)
            reuse = {}
            inputs = [new_ends[key] for key in changed] + [b for b in redrive_sources if new.leaf(b) is not None]
            for name in order + [new.registers[register] for register in added_registers]:
                cell = new.cells[name]
                inputs += [b for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "input" for b in bits]
            for bit in inputs:
                if reusable(bit):
                    reuse[new.signature(bit)] = reuse.get(new.signature(bit), 0) + 1
            crowded = [signature for signature, loads in reuse.items() if loads > MAX_REUSE_LOADS]
            if not crowded:
                return inputs
            for signature in crowded:
                del released[signature]

    # Every reuse is proved; a net that is not is copied, and the cones are
    # walked again
    while True:
        inputs = copy_cones()
        used = sorted({bit for bit in inputs if reusable(bit)})
        proved = prove(old, new, [(released_bits[new.signature(bit)], bit) for bit in used])
        refused = [bit for index, bit in enumerate(used) if index not in proved]
        print(f"eco_cones: {len(used)} released nets reused, {len(refused)} of them not proved equal")
        if not refused:
            break
        unreusable.update(refused)

    instances = []
    for name in order:
        cell = new.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                sys.exit(f"eco_cones: gate {name} has a bus pin {pin}")
            pins[pin] = net_of(bits[0])
        instances.append({"name": gates[name], "master": cell["type"], "pins": pins, "source": name})

    registers = []
    for full_name in (new.registers[register] for register in added_registers):
        cell = new.cells[full_name]
        master = SCAN_TWIN.get(cell["type"], cell["type"])
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                sys.exit(f"eco_cones: new register {full_name} has a bus pin {pin}")
            if cell["port_directions"][pin] == "input":
                pins[pin] = net_of(bits[0])
        registers.append({"name": full_name, "master": master, "scan": bool(FLOP.match(cell["type"])),
                          "pins": pins, "outputs": [pin for pin, direction in cell["port_directions"].items()
                                                    if direction == "output"]})

    reconnect = []
    for key in changed:
        if key[1] in added_registers:
            continue
        _, register, pin, index = key
        width = len(new.cells[new.registers[register]]["connections"][pin])
        reconnect.append({"register": old.registers[register],
                          "pin": pin if width == 1 else f"{pin}[{index}]",
                          "to": net_of(new_ends[key])})

    # A redrive from a register or a port takes a buffer of its own
    redrives = []
    for old_bit, new_bit in sorted(redrive.items()):
        _, driver, pin, _ = old.driver[old_bit]
        source = net_of(new_bit)
        if "net" not in source:
            name = f"{args.prefix}redrive_{len(redrives)}"
            net = f"{args.prefix}redrive_net_{len(redrives)}"
            instances.append({"name": name, "master": "BUFx2_ASAP7_75t_L",
                              "pins": {"A": source, "Y": {"net": net}}, "source": "redrive"})
            source = {"net": net}
        redrives.append({"net": old.names[old_bit], "driver": driver, "pin": pin, "from": source})

    patch = {"generator": "scripts/eco_cones.py", "old": args.old, "new": args.new,
             "endpoints_compared": len(new_ends), "endpoints_changed": len(changed),
             "registers_added": [r["name"] for r in registers],
             "gates": instances, "registers": registers, "reconnect": reconnect, "redrive": redrives}
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"eco_cones: {len(new_ends)} endpoints compared, {len(changed)} changed "
          f"({len(reconnect)} on released registers), {len(registers)} registers added, "
          f"{len(redrives)} released nets redriven, {len(instances)} gates copied")


if __name__ == "__main__":
    main()
