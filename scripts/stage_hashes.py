#!/usr/bin/env python3
"""SHA-256 of each stage's result in two or more build folders, as an RST table.

Usage: stage_hashes.py BUILD [BUILD ...]   (each BUILD is a checkout's build/ folder)
Exits 1 when a stage's results differ between the folders or one is missing.
A SPEF is hashed without its *DATE line and a GDS without the dates of its
BGNLIB and BGNSTR records, since both tools write the time of writing there.
"""
import hashlib
import sys
from pathlib import Path

STAGES = [
    "1_synth.v", "2_1_floorplan.odb", "2_2_pdn.odb", "2_3_scan.odb", "3_1_global.odb",
    "3_2_scan_stitched.odb", "3_3_repaired.odb", "3_3_place.odb", "4_1_tree.odb", "4_2_repaired.odb", "4_cts.odb", "5_1_grt.odb",
    "5_route.odb", "5_route.spef", "5_eco_1.odb", "5_eco_1.spef", "5_eco_2.odb", "5_eco_2.spef",
    "5_eco_3.odb", "5_eco_3.spef", "5_eco.odb", "final.odb", "final.v", "final.spef", "final.gds",
    "LEVEL.lef", "LEVEL_slow.lib", "LEVEL_fast.lib", "LEVEL_typical.lib",
    "LEVEL_slow.latency", "LEVEL_fast.latency", "LEVEL_typical.latency",
]
GDS_DATED = (0x0102, 0x0502)


def undated(path, data):
    if path.suffix == ".spef":
        return b"".join(line for line in data.splitlines(True) if not line.startswith(b"*DATE"))
    if path.suffix == ".gds":
        out = bytearray(data)
        offset = 0
        while offset + 4 <= len(out):
            length = int.from_bytes(out[offset:offset + 2], "big")
            if length < 4:
                break
            if int.from_bytes(out[offset + 2:offset + 4], "big") in GDS_DATED:
                out[offset + 4:offset + length] = bytes(length - 4)
            offset += length
        return bytes(out)
    return data


def digest(path):
    if not path.is_file():
        return None
    return hashlib.sha256(undated(path, path.read_bytes())).hexdigest()[:8]


def main(builds):
    if len(builds) < 2:
        sys.exit(__doc__)
    rows = []
    differ = 0
    for level in ("idir_bank", "idir"):
        for stage in STAGES:
            name = stage.replace("LEVEL", level)
            found = [digest(Path(build) / "flow" / level / name) for build in builds]
            if all(value is None for value in found):
                continue
            same = None not in found and len(set(found)) == 1
            differ += not same
            rows.append([level, name] + [value or "missing" for value in found]
                        + ["same" if same else "DIFFERS"])
    header = ["level", "result"] + [f"build {index + 1}" for index in range(len(builds))] + [""]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 1 if differ or not rows else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
