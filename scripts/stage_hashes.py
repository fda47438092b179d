#!/usr/bin/env python3
"""SHA-256 of each stage's result in two or more build folders, as an RST table.

Usage: stage_hashes.py BUILD [BUILD ...]   (each BUILD is a checkout's build/ folder)
Exits 1 when a stage's results differ between the folders or one is missing.
"""
import hashlib
import sys
from pathlib import Path

STAGES = [
    "1_synth.v", "2_1_floorplan.odb", "2_2_pdn.odb", "2_3_scan.odb", "3_1_global.odb",
    "3_2_scan_stitched.odb", "3_3_repaired.odb", "3_3_place.odb", "4_1_tree.odb", "4_2_repaired.odb", "4_cts.odb", "5_1_grt.odb",
    "5_route.odb", "5_route.spef", "5_eco.odb", "final.odb", "final.v", "final.spef", "final.gds",
]


def digest(path):
    if not path.is_file():
        return None
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:8]


def main(builds):
    if len(builds) < 2:
        sys.exit(__doc__)
    rows = []
    differ = 0
    for level in ("idir_bank", "idir"):
        for stage in STAGES:
            found = [digest(Path(build) / "flow" / level / stage) for build in builds]
            if all(value is None for value in found):
                continue
            same = None not in found and len(set(found)) == 1
            differ += not same
            rows.append([level, stage] + [value or "missing" for value in found]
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
