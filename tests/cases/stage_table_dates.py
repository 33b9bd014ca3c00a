#!/usr/bin/env python3
# Date-only changes to a GDS and a SPEF must keep their stage table checksums, other changes must not
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import stage_table

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def record(kind, data_type, body):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def stream(year, x):
    dates = struct.pack(">12H", year, 12, 29, 3, 58, 7, year, 12, 29, 3, 58, 7)
    return b"".join([record(0x00, 0x02, struct.pack(">H", 600)), record(0x01, 0x02, dates),
                     record(0x02, 0x06, b"case"), record(0x05, 0x02, dates), record(0x06, 0x06, b"top\0"),
                     record(0x08, 0x00, b""), record(0x0D, 0x02, struct.pack(">H", 1)),
                     record(0x10, 0x03, struct.pack(">4i", x, 0, x + 10, 20)), record(0x11, 0x00, b""),
                     record(0x07, 0x00, b""), record(0x04, 0x00, b""), bytes(16)])


def spef(date, capacitance):
    return f'*SPEF "ieee 1481-1999"\n*DESIGN "case"\n*DATE "{date}"\n*D_NET a {capacitance}\n*END\n'.encode()


files = {"first.gds": stream(2026, 0), "dated.gds": stream(2027, 0), "moved.gds": stream(2026, 1),
         "first.spef": spef("03:58:07 Tuesday December 29, 2026", "1.0"),
         "dated.spef": spef("09:00:00 Friday January 1, 2027", "1.0"),
         "heavier.spef": spef("03:58:07 Tuesday December 29, 2026", "1.5")}
for name, data in files.items():
    with open(os.path.join(folder, name), "wb") as file:
        file.write(data)


def digest(name):
    path = os.path.join(folder, name)
    return stage_table.sha256_gds(path) if name.endswith(".gds") else stage_table.sha256_spef(path)


failures = [f"{first} against {second}: {'differ' if same else 'equal'}"
            for first, second, same in (("first.gds", "dated.gds", True), ("first.gds", "moved.gds", False),
                                        ("first.spef", "dated.spef", True), ("first.spef", "heavier.spef", False))
            if (digest(first) == digest(second)) != same]
for failure in failures:
    print(f"FAIL stage_table dates: {failure}")
if stage_table.sha256_file(os.path.join(folder, "first.gds")) == stage_table.sha256_file(os.path.join(folder, "dated.gds")):
    print("FAIL stage_table dates: the two streams do not differ in their dates")
    failures.append("stream")
sys.exit(1 if failures else 0)
