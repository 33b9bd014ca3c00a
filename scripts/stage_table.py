#!/usr/bin/env python3
"""usage: stage_table.py table --build DIR --run NAME [--complete] [--no-cells] [--output FILE] [--cache FILE]
       stage_table.py compare FIRST.csv SECOND.csv

table writes one row per level and stage of a build folder: the checksums
of the stage's database and of its netlist, SPEF and GDS where it writes
them, and figures read from the stage's own logs, metrics and reports. A
stage that has ended must give every figure it produces, or the table
fails (exit status 1). Without --complete, a stage that has not ended is
written with its status and no figures; with it, such a stage fails too.
--cache keeps checksums and counts by file size and time, for a table that
is written again and again while a build runs.

compare reads two tables and prints the first stage whose checksums differ,
the first whose figures differ, and the figures of every stage side by side.
Its exit status is 2 when a table can't be read.
"""
import argparse
import csv
import hashlib
import io
import json
import mmap
import os
import re
import subprocess
import sys
import tempfile

COLUMNS = ["run", "machine", "cores", "level", "stage", "status", "database", "database_sha256",
           "netlist_sha256", "spef_sha256", "gds_sha256", "cells", "wire_length_um", "wns_ps", "tns_ps",
           "hold_ps", "overflow", "drt_violations", "runtime_s", "detail"]
CHECKSUMS = ["database_sha256", "netlist_sha256", "spef_sha256", "gds_sha256"]
FIGURES = ["cells", "wire_length_um", "wns_ps", "tns_ps", "hold_ps", "overflow", "drt_violations"]

HEADER = """\
# Stage table written by scripts/stage_table.py ({command}); do not edit
# One row per level and stage, in flow order. Checksums are sha256 of the files as the stage left them.
# spef_sha256 hashes the SPEF without its *DATE line, gds_sha256 the GDS without the date fields of its
#   BGNLIB and BGNSTR records, since both carry the time of writing. The database and netlist are hashed whole.
# cells: instances in the stage's database that are neither taps, fill, decap nor hard blocks (macros,
#   partitions), counted on the database with openroad, since the flow's stage metrics are off
#   (SKIP_REPORT_METRICS) and no step logs a count at its end. Empty when run with --no-cells.
# wire_length_um: placement and tree stages, the placer's estimate from the step's metrics; 5_1_grt, the
#   global router's total from its metrics; routed databases, the length of every net's wire in the
#   database (openroad's dbWire length, about 0.1% over the detailed router's own total, which detail
#   gives where a step routes); 6_eco_route, whose database is not kept, the router's total. Empty before
#   detailed placement.
# wns_ps, tns_ps, hold_ps: slack in ps as the stage's last timing reading gives it (the final row of its
#   last repair_timing, the placement report, or the ECO rounds' own lines); tns_ps is the endpoint TNS.
#   Empty where the stage does not time (floorplan steps without a violation, routing, fill, the final
#   report, whose metrics are off); detail says which.
# overflow: the global router's total overflow at the end of 5_1_grt. Only global routing gives it.
# drt_violations: the detailed router's violations after its last pass (5_2_route, 6_eco_route).
# runtime_s: the Elapsed line that the flow writes at the end of each step's log, summed over the row's
#   flow steps. The project's own scripts (ECO rounds, extraction under the M6 cover) log no time.
# database: the stage's database, or its SPEF where it writes no database. A row without one keeps no file
#   (6_eco_route_before and 6_eco_route read the log of a round whose database the next round overwrites).
# status: done, running (its log has no end yet) or not run.
"""


class TableError(Exception):
    pass


# Checksums
def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256_spef(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as file:
        for _ in range(200):
            line = file.readline()
            if not line:
                break
            if line.startswith(b"*DATE"):
                dates += 1
                break
            digest.update(line)
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if dates != 1:
        raise TableError(f"{path}: no *DATE line in the SPEF header")
    return digest.hexdigest()


def sha256_gds(path):
    # Record: 2-byte length, record type, data type. BGNLIB (0x01) and
    # BGNSTR (0x05) hold twelve 2-byte date fields.
    digest = hashlib.sha256()
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size = len(data)
        position = 0
        start = 0
        while position < size:
            length = (data[position] << 8) | data[position + 1]
            kind = data[position + 2]
            if length < 4 or position + length > size:
                raise TableError(f"{path}: bad GDS record at byte {position}")
            if kind in (0x01, 0x05):
                digest.update(data[start:position + 4])
                start = position + length
            position += length
            if kind == 0x04:
                break
        else:
            raise TableError(f"{path}: no ENDLIB record")
        digest.update(data[start:size])
    return digest.hexdigest()


class Cache:
    def __init__(self, path):
        self.path = path
        self.entries = {}
        if path and os.path.exists(path):
            self.entries = json.loads(read_text(path))

    def key(self, kind, file):
        status = os.stat(file)
        return f"{kind} {os.path.abspath(file)} {status.st_size} {status.st_mtime_ns}"

    def get(self, kind, file, compute):
        if not self.path:
            return compute(file)
        key = self.key(kind, file)
        if key not in self.entries:
            self.entries[key] = compute(file)
        return self.entries[key]

    def save(self):
        if self.path:
            with open(self.path + ".new", "w") as file:
                json.dump(self.entries, file)
            os.replace(self.path + ".new", self.path)


# Log readers
def read_text(path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        raise TableError(f"{path}: {error}")


def read_metrics(path):
    # The flow writes a key again each time a step repeats it; the last counts
    pairs = json.loads(read_text(path), object_pairs_hook=lambda items: items)
    return dict(pairs)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise TableError(f"{where}: '{text}' is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        raise TableError(f"{where}: '{text}' is not a finite number")
    return value


def metric(path, key):
    metrics = read_metrics(path)
    if key not in metrics:
        raise TableError(f"{path}: no {key}")
    return number(metrics[key], f"{path} {key}")


def elapsed_seconds(text, path):
    match = re.findall(r"^Elapsed time: ([0-9:.]+)\[h:\]min:sec", text, re.M)
    if not match:
        return None
    seconds = 0.0
    for field in match[-1].split(":"):
        seconds = seconds * 60 + number(field, f"{path} elapsed time")
    return seconds


def last_match(pattern, text, path, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise TableError(f"{path}: no {what}")
    return found[-1]


def repair_figures(text, path):
    """Setup and hold as the step's last repair_timing left them."""
    calls = [match.start() for match in re.finditer(r"^repair_timing .*$", text, re.M)]
    if not calls:
        return {}, []
    tail = text[calls[-1]:].splitlines()
    figures, notes = {}, []
    table = None
    for line in tail:
        if re.match(r"^\s*Iter\s*\|\s*Removed", line):
            table = "setup"
        elif re.match(r"^Iteration\s*\|\s*Resized\s*\|\s*Buffers", line):
            table = "hold"
        elif table and line.strip().startswith("final"):
            fields = [field.strip() for field in line.split("|")]
            if table == "setup":
                if len(fields) != 12:
                    raise TableError(f"{path}: setup repair's final row has {len(fields)} fields")
                figures["wns_ps"] = number(fields[7], f"{path} setup WNS")
                figures["tns_ps"] = number(fields[9], f"{path} setup TNS")
            else:
                if len(fields) != 8:
                    raise TableError(f"{path}: hold repair's final row has {len(fields)} fields")
                figures["hold_ps"] = number(fields[5], f"{path} hold WNS")
            table = None
    body = "\n".join(tail)
    if "wns_ps" not in figures:
        if "RSZ-0098" not in body:
            raise TableError(f"{path}: the last repair_timing gives no setup figures")
        notes.append("no setup violation at its repair")
    setup_only = re.search(r"\s-setup(\s|$)", tail[0]) and not re.search(r"\s-hold(\s|$)", tail[0])
    if not setup_only:
        if "hold_ps" not in figures:
            if "RSZ-0033" not in body:
                raise TableError(f"{path}: the last repair_timing gives no hold figures")
            notes.append("no hold violation at its repair")
    buffers = re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", body)
    if buffers:
        notes.append(f"{buffers[-1]} hold buffers")
    return figures, notes


def place_report(path):
    text = read_text(path)
    figures = {"wns_ps": number(last_match(r"^worst slack max (\S+)", text, path, "worst slack max"), path),
               "tns_ps": number(last_match(r"^tns max (\S+)", text, path, "tns max"), path),
               "hold_ps": number(last_match(r"^worst slack min (\S+)", text, path, "worst slack min"), path)}
    return figures


def top_place_report(path):
    text = read_text(path)
    return {"wns_ps": number(last_match(r"^setup_wns_ps (\S+)", text, path, "setup_wns_ps"), path),
            "tns_ps": number(last_match(r"^setup_tns_ps (\S+)", text, path, "setup_tns_ps"), path),
            "hold_ps": number(last_match(r"^hold_wns_ps (\S+)", text, path, "hold_wns_ps"), path)}


def router_figures(text, path):
    violations = last_match(r"Number of violations = (\S+?)\.?$", text, path, "router violation count")
    passes = len(re.findall(r"DRT-0195\] Start \d+\w* .*iteration", text))
    wire = last_match(r"^Total wire length = (\S+) um", text, path, "router wire length")
    times = re.findall(r"DRT-0198\] Complete detail routing\.\s*\n(?:.*\n){0,40}?.*DRT-0267\] cpu time = \S+, "
                       r"elapsed time = ([0-9:]+)", text)
    notes = [f"{passes} router passes"]
    if times:
        notes.append(f"detailed routing {times[-1]}")
    return {"drt_violations": number(violations, f"{path} violations"),
            "wire_length_um": number(wire, f"{path} wire length")}, notes


def overflow(text, path):
    reports = text.split("GRT-0096] Final congestion report")
    if len(reports) < 2:
        raise TableError(f"{path}: no congestion report")
    total = re.search(r"^Total\s.*?(\d+)\s*$", reports[-1], re.M)
    if not total:
        raise TableError(f"{path}: congestion report without its Total line")
    return number(total.group(1), f"{path} overflow")


ECO_ROUTE_LINE = (r"FLW-0891\] eco_route: {stage}, setup WNS (\S+) ps, hold WNS slow (\S+), fast (\S+) ps,"
                  r"\s+(\d+) slew and (\d+) capacitance violations")


def eco_route_reading(text, path, stage):
    found = re.findall(ECO_ROUTE_LINE.format(stage=re.escape(stage)), text)
    if not found:
        raise TableError(f"{path}: no eco_route reading '{stage}'")
    setup, slow, fast, slew, cap = found[-1]
    figures = {"wns_ps": number(setup, path), "hold_ps": min(number(slow, path), number(fast, path))}
    note = f"hold SS {slow} FF {fast} ps, {slew} slew and {cap} capacitance pins"
    return figures, note


def eco_hold_reading(text, path, when):
    line = last_match(rf"FLW-090[25]\] eco_hold: {when}, (.*)$", text, path, f"eco_hold reading '{when}'")
    corners = re.search(r"hold WNS (.*?) ps, setup WNS (\S+) ps", line)
    if not corners:
        raise TableError(f"{path}: eco_hold line not understood: {line}")
    holds = {}
    for item in corners.group(1).split(","):
        corner, _, value = item.strip().partition(" ")
        holds[corner] = number(value, f"{path} hold at {corner}")
    figures = {"wns_ps": number(corners.group(2), path), "hold_ps": min(holds.values())}
    note = "hold " + " ".join(f"{corner} {value:.3f}" for corner, value in holds.items())
    return figures, note


# Stages
class Stage:
    def __init__(self, level, name, database=None, netlist=None, spef=None, gds=None, flow_logs=(),
                 own_logs=(), markers=(), newer=(), wire=None, read=None):
        self.level = level
        self.name = name
        self.database = database
        self.netlist = netlist
        self.spef = spef
        self.gds = gds
        self.flow_logs = list(flow_logs)
        self.own_logs = list(own_logs)
        self.markers = list(markers)
        self.newer = list(newer)
        self.wire = wire
        self.read = read


def stages():
    part_results = "part/results/asap7/abarb_part/base"
    part_logs = "part/logs/asap7/abarb_part/base"
    part_reports = "part/reports/asap7/abarb_part/base"
    found = []

    def flow_steps(level, results, logs, reports, names):
        for name in names:
            wire = read = None
            if name == "3_5_place_dp":
                wire = ("metric", f"{logs}/{name}.json", "detailedplace__route__wirelength__estimated")
                if level == "part":
                    read = ("place_report", f"{reports}/3_place_timing.rpt")
                else:
                    read = ("top_place_report", f"{reports}/place_timing_slow.rpt")
            elif name == "4_1_cts":
                wire = ("metric", f"{logs}/{name}.json", "cts__route__wirelength__estimated")
                read = ("repair",)
            elif name == "5_1_grt":
                wire = ("metric", f"{logs}/{name}.json", "globalroute__global_route__wirelength")
                read = ("grt",)
            elif name == "5_2_route":
                wire = ("database",)
                read = ("router",)
            elif name == "5_3_fillcell":
                wire = ("database",)
            elif name.startswith(("2_", "3_")):
                read = ("repair",)
            own, markers = [], []
            if level == "top" and name == "3_5_place_dp":
                own = ["top/logs/report_place.log"]
                markers = [("top/logs/report_place.log", r"^hold_wns_ps")]
            found.append(Stage(level, name, database=f"{results}/{name}.odb", flow_logs=[f"{logs}/{name}.log"],
                               own_logs=own, markers=markers, wire=wire, read=read))

    steps = ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
             "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
             "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell"]

    # Partition
    synth_logs = [f"{part_logs}/{name}.log" for name in ("1_1_yosys_canonicalize", "1_2_yosys", "1_synth")]
    found.append(Stage("part", "1_synth", database="part/1_synth.odb", netlist="part/1_synth.v", flow_logs=synth_logs))
    flow_steps("part", part_results, part_logs, part_reports, steps)
    found.append(Stage("part", "6_m6_cover", spef=f"{part_results}/6_final_m6_cover.spef",
                       own_logs=[f"{part_logs}/6_m6_cover.log"], markers=[(f"{part_logs}/6_m6_cover.log", r"m6_coupling: wrote")]))
    found.append(Stage("part", "6_eco", database=f"{part_results}/6_1_fill.odb", own_logs=[f"{part_logs}/6_eco.log"],
                       markers=[(f"{part_logs}/6_eco.log", r"FLW-088[34]\]")],
                       newer=[((f"{part_logs}/6_report.tmp.log", f"{part_logs}/6_report.log"), f"{part_logs}/6_eco.log")],
                       wire=("database",), read=("eco",)))
    found.append(Stage("part", "6_final", database="part/6_final.odb", netlist="part/6_final.v", spef="part/6_final.spef",
                       gds="part/6_final.gds", flow_logs=[f"{part_logs}/6_report.log", f"{part_logs}/6_1_merge.log"],
                       newer=[(f"{part_logs}/6_report.log", f"{part_logs}/6_eco.log"),
                              (f"{part_logs}/6_1_merge.log", f"{part_logs}/6_report.log"),
                              ("part/6_final.odb", f"{part_logs}/6_1_merge.log")],
                       wire=("database",)))

    # Top, with the partition's views that it is built on
    for view in ("lef", "slow", "typical", "fast"):
        file = "part_views/abarb_part.lef" if view == "lef" else f"part_views/abarb_part_{view}.lib"
        corner = "slow" if view == "lef" else view
        # The top's synthesis stamp is written once every view exists
        found.append(Stage("top", f"0_part_views_{view}", database=file, own_logs=[f"top/logs/part_views_{corner}.log"],
                           newer=[("top/stamps/synth.sum", f"top/logs/part_views_{corner}.log")]))
    top_logs = [f"top/logs/{name}.log" for name in ("1_1_yosys_canonicalize", "1_2_yosys", "1_synth")]
    found.append(Stage("top", "1_synth", database="top/results/1_synth.odb", netlist="top/results/1_2_yosys.v",
                       flow_logs=top_logs))
    flow_steps("top", "top/results", "top/logs", "top/reports", steps)
    eco_route_log = "top/logs/6_eco_route.log"
    found.append(Stage("top", "6_eco_route_before", own_logs=[eco_route_log],
                       markers=[(eco_route_log, r"FLW-0891\] eco_route: before,")], read=("eco_route_before",)))
    found.append(Stage("top", "6_eco_route", own_logs=[eco_route_log], newer=[("top/logs/6_eco.log", eco_route_log)],
                       wire=("router",), read=("eco_route",)))
    found.append(Stage("top", "6_eco", database="top/results/6_eco.odb", spef="top/results/6_eco.spef",
                       own_logs=["top/logs/6_eco.log"], markers=[("top/logs/6_eco.log", r"FLW-088[34]\]")],
                       newer=[("top/results/6_eco.odb", "top/logs/6_eco.log")], wire=("database",), read=("eco",)))
    hold_log = "top/logs/6_eco_hold.log"
    found.append(Stage("top", "6_final", database="top/results/6_final.odb", netlist="top/results/6_final.v",
                       spef="top/results/6_final.spef", gds="top/results/6_final.gds",
                       flow_logs=["top/logs/6_report.log", "top/logs/6_1_merge.log"], own_logs=[hold_log],
                       markers=[(hold_log, r"FLW-0905\] eco_hold: after,")],
                       newer=[("top/logs/6_report.log", hold_log), ("top/logs/6_1_merge.log", "top/logs/6_report.log"),
                              ("top/results/6_final.gds", "top/logs/6_1_merge.log")],
                       wire=("database",), read=("eco_hold",)))
    return found


def status(stage, build):
    def path(name):
        return os.path.join(build, name)

    logs = stage.flow_logs + stage.own_logs
    if not any(os.path.exists(path(log)) or os.path.exists(path(log[:-4] + ".tmp.log")) for log in logs):
        return "not run"
    for log in stage.flow_logs:
        if not os.path.exists(path(log)) or elapsed_seconds(read_text(path(log)), log) is None:
            return "running"
    for log in stage.own_logs:
        if not os.path.exists(path(log)):
            return "running"
    for log, pattern in stage.markers:
        if not re.search(pattern, read_text(path(log)), re.M):
            return "running"
    for later, earlier in stage.newer:
        # Any one of several later files will do
        candidates = [path(name) for name in ((later,) if isinstance(later, str) else later) if os.path.exists(path(name))]
        if not candidates or max(os.path.getmtime(name) for name in candidates) < os.path.getmtime(path(earlier)):
            return "running"
    for file in (stage.database, stage.netlist, stage.spef, stage.gds):
        if file and not os.path.exists(path(file)):
            return "running"
    return "done"


def figures(stage, build):
    values, notes = {}, []

    def path(name):
        return os.path.join(build, name)

    def log_text(index=0):
        log = (stage.flow_logs + stage.own_logs)[index]
        return read_text(path(log)), log

    kind = stage.read[0] if stage.read else None
    if kind == "repair":
        text, log = log_text()
        found, more = repair_figures(text, log)
        values.update(found)
        notes += more
    elif kind == "place_report":
        values.update(place_report(path(stage.read[1])))
    elif kind == "top_place_report":
        values.update(top_place_report(path(stage.read[1])))
    elif kind == "grt":
        text, log = log_text()
        found, more = repair_figures(text, log)
        values.update(found)
        notes += more
        values["overflow"] = overflow(text, log)
        repairs = re.findall(r"FLW-0881\] grt_repair.tcl: (\d+) slew and (\d+) capacitance", text)
        if repairs:
            notes.append(f"{repairs[-1][0]} slew and {repairs[-1][1]} capacitance violations after its repair")
    elif kind == "router":
        text, log = log_text()
        found, more = router_figures(text, log)
        values["drt_violations"] = found["drt_violations"]
        notes += more + [f"router's wire length {text_of(found['wire_length_um'])} um"]
    elif kind == "eco":
        text, log = log_text()
        before = re.findall(r"FLW-0881\] eco: before, setup WNS (\S+) ps, hold WNS (\S+) ps", text)
        after = re.findall(r"FLW-088[34]\] eco: .*?setup WNS (\S+) ps", text)
        if not before or not after:
            raise TableError(f"{log}: no eco reading before and after")
        values["wns_ps"] = number(after[-1], log)
        swaps = len(re.findall(r"FLW-088[56]\]", text))
        notes.append(f"before setup {before[-1][0]} hold {before[-1][1]} ps, {swaps} swaps")
    elif kind == "eco_route_before":
        text, log = log_text()
        found, note = eco_route_reading(text, log, "before")
        values.update(found)
        notes.append(note + "; the first extraction of 5_route, whose database the rounds overwrite")
    elif kind == "eco_route":
        text, log = log_text()
        found, note = eco_route_reading(text, log, "after repair and sizing")
        values.update(found)
        moved = last_match(r"FLW-0892\] eco_route: (\d+) cells new or resized", text, log, "count of cells new or resized")
        routed, more = router_figures(text, log)
        values.update(routed)
        notes += [note + " (estimate)", f"{moved} cells new or resized"] + more
        notes.append("its database (6_1_fill.odb) is overwritten by the next round, so no checksum")
    elif kind == "eco_hold":
        text, log = log_text(2)
        found, note = eco_hold_reading(text, log, "after")
        values.update(found)
        swaps = last_match(r"FLW-0905\] eco_hold: after, (\d+) swaps", text, log, "swap count")
        notes.append(f"hold round: {note} ps, {swaps} swaps; the final report does not time")

    if stage.wire:
        if stage.wire[0] == "metric":
            values["wire_length_um"] = metric(path(stage.wire[1]), stage.wire[2])
    runtime = 0.0
    for log in stage.flow_logs:
        runtime += elapsed_seconds(read_text(path(log)), log)
    if stage.flow_logs:
        values["runtime_s"] = runtime
    return values, notes


def count_cells(build, entries, openroad):
    """Cells and routed wire length of each database, one openroad session."""
    if not entries:
        return {}
    # OpenROAD's Python, since its Tcl gives a wire's length as a pointer
    script = """
import os
import odb
for path in os.environ["STAGE_TABLE_DATABASES"].split():
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or master.isFiller() or kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            continue
        cells += 1
    length = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            length += wire.getLength()
    print("stage_table:", cells, length / block.getDefUnits(), path, flush=True)
    odb.dbDatabase.destroy(db)
"""
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as file:
        file.write(script)
        script_path = file.name
    paths = [os.path.abspath(os.path.join(build, entry)) for entry in entries]
    environment = dict(os.environ, STAGE_TABLE_DATABASES=" ".join(paths))
    try:
        result = subprocess.run([openroad, "-python", "-no_splash", "-threads", "1", "-exit", script_path],
                                env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TableError(f"openroad: {error}")
    finally:
        os.unlink(script_path)
    counts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"stage_table: (\d+) (\S+) (.*)$", line)
        if match:
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    missing = [path for path in paths if path not in counts]
    if result.returncode != 0 or missing:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise TableError(f"openroad counted {len(counts)} of {len(paths)} databases (exit {result.returncode}):\n{tail}")
    return {entry: counts[path] for entry, path in zip(entries, paths)}


def machine():
    models, cores = [], 0
    for line in read_text("/proc/cpuinfo").splitlines():
        key, _, value = line.partition(":")
        if key.strip() == "model name":
            models.append(value.strip())
        elif key.strip() == "processor":
            cores += 1
    if not models or not cores:
        raise TableError("/proc/cpuinfo gives no CPU model or core count")
    return models[0], cores


def text_of(value):
    if value is None or value == "":
        return ""
    if isinstance(value, float):
        return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))
    return str(value)


def table(arguments):
    build = arguments.build
    if not os.path.isdir(build):
        raise TableError(f"no build folder {build}")
    model, cores = machine()
    cache = Cache(arguments.cache)
    rows, errors = [], []
    databases = []
    for stage in stages():
        state = status(stage, build)
        row = {"run": arguments.run, "machine": model, "cores": cores, "level": stage.level, "stage": stage.name,
               "status": state, "database": stage.database or stage.spef or ""}
        rows.append((stage, row))
        if state != "done":
            if arguments.complete:
                errors.append(f"{stage.level} {stage.name}: {state}")
            continue
        try:
            for column, file, digest in (("database_sha256", stage.database, sha256_file),
                                         ("netlist_sha256", stage.netlist, sha256_file),
                                         ("spef_sha256", stage.spef, sha256_spef),
                                         ("gds_sha256", stage.gds, sha256_gds)):
                if file:
                    row[column] = cache.get(column, os.path.join(build, file), digest)
            values, notes = figures(stage, build)
            row.update(values)
            row["detail"] = "; ".join(notes)
            if stage.database and stage.database.endswith(".odb"):
                databases.append(stage.database)
        except TableError as error:
            errors.append(f"{stage.level} {stage.name}: {error}")
    if not arguments.no_cells and not errors:
        try:
            keys = {entry: cache.key("cells", os.path.join(build, entry)) for entry in databases}
            missing = [entry for entry in databases if keys[entry] not in cache.entries]
            for entry, value in count_cells(build, missing, arguments.openroad).items():
                cache.entries[keys[entry]] = value
            counts = {entry: cache.entries[keys[entry]] for entry in databases}
        except TableError as error:
            errors.append(str(error))
            counts = {}
        for stage, row in rows:
            if stage.database in counts:
                cells, length = counts[stage.database]
                row["cells"] = cells
                if stage.wire == ("database",):
                    row["wire_length_um"] = length
    cache.save()
    if errors:
        raise TableError("\n".join(errors))
    command = f"table --run {arguments.run}" + (" --complete" if arguments.complete else "") + \
        (" --no-cells" if arguments.no_cells else "")
    output = io.StringIO()
    output.write(HEADER.format(command=command))
    writer = csv.DictWriter(output, COLUMNS, lineterminator="\n")
    writer.writeheader()
    for _, row in rows:
        writer.writerow({column: text_of(row.get(column)) for column in COLUMNS})
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        temporary = arguments.output + ".new"
        with open(temporary, "w") as file:
            file.write(output.getvalue())
        os.replace(temporary, arguments.output)
    else:
        sys.stdout.write(output.getvalue())
    done = sum(1 for _, row in rows if row["status"] == "done")
    print(f"stage_table: {done} of {len(rows)} stages done in {build}", file=sys.stderr)


# Comparison
def read_table(path):
    lines = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = [column for column in ("level", "stage") + tuple(CHECKSUMS) + tuple(FIGURES) if column not in (reader.fieldnames or [])]
    if missing:
        raise TableError(f"{path}: no column {', '.join(missing)}")
    rows = list(reader)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def same_figure(first, second, where):
    # The less precise of the two sets the tolerance, so a figure rounded in
    # a record matches the log's
    a, b = number(first, where), number(second, where)
    places = min(decimals(first.lstrip("+")), decimals(second.lstrip("+")))
    return abs(a - b) <= 0.5 * 10 ** -places + 1e-9


def compare(arguments):
    first, second = read_table(arguments.first), read_table(arguments.second)
    name_a = first[0].get("run") or arguments.first
    name_b = second[0].get("run") or arguments.second
    others = {(row["level"], row["stage"]): row for row in second}
    first_checksum = first_figure = None
    lines = []
    common = hashed = figured = 0
    for row in first:
        key = (row["level"], row["stage"])
        other = others.get(key)
        if other is None:
            continue
        common += 1
        sums = [column for column in CHECKSUMS if row[column] and other[column]]
        differing = [column for column in sums if row[column] != other[column]]
        if not sums:
            verdict = "no checksum in both"
        elif differing:
            verdict = "differs: " + ", ".join(column.replace("_sha256", "") for column in differing)
        else:
            verdict = "same"
        if differing and first_checksum is None:
            first_checksum = key
        figures_differing = []
        cells = []
        for column in FIGURES:
            a, b = row[column], other[column]
            if a and b:
                if not same_figure(a, b, f"{key[0]} {key[1]} {column}"):
                    figures_differing.append(column)
                cells.append(f"{column} {a} / {b}")
        if figures_differing and first_figure is None:
            first_figure = (key, figures_differing)
        hashed += bool(sums)
        figured += bool(cells)
        if not sums and not cells:
            continue
        lines.append(f"{key[0]:4} {key[1]:24} {verdict:28} {'; '.join(cells)}"
                     + (f"  [differ: {', '.join(figures_differing)}]" if figures_differing else ""))
    print(f"stage_table compare: {name_a} / {name_b}")
    if first_checksum:
        print(f"first stage whose checksum differs: {first_checksum[0]} {first_checksum[1]}")
    else:
        print("first stage whose checksum differs: none among the stages that both tables hash")
    if first_figure:
        print(f"first stage whose figures differ: {first_figure[0][0]} {first_figure[0][1]} ({', '.join(first_figure[1])})")
    else:
        print("first stage whose figures differ: none among the figures that both tables give")
    print(f"{common} stages in both tables, {hashed} hashed in both, {figured} with a figure in both")
    print()
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table")
    table_command.add_argument("--build", required=True)
    table_command.add_argument("--run", required=True)
    table_command.add_argument("--output")
    table_command.add_argument("--complete", action="store_true")
    table_command.add_argument("--no-cells", action="store_true")
    table_command.add_argument("--openroad", default="openroad")
    table_command.add_argument("--cache")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("first")
    compare_command.add_argument("second")
    arguments = parser.parse_args()
    try:
        if arguments.command == "table":
            table(arguments)
        else:
            compare(arguments)
    except TableError as error:
        print(f"stage_table: FAIL {error}", file=sys.stderr)
        sys.exit(1 if arguments.command == "table" else 2)


if __name__ == "__main__":
    main()
