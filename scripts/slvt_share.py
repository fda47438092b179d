#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("idir_bank", "idir")
LIMIT_PCT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MASTERS = """
read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  puts "MASTER [[$inst getMaster] getName]"
}}
puts "END"
"""


class Failure(Exception):
    pass


def masters(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    if path.suffix == ".v":
        text = path.read_text()
        return re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MASTERS.format(path=path))
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=600)
    Path(script.name).unlink()
    if result.returncode != 0 or "\nEND" not in result.stdout:
        raise Failure(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
    return re.findall(r"^MASTER (\S+)$", result.stdout, re.M)


def share(path):
    counts = collections.Counter()
    for master in masters(path):
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[match[1]] += 1
    total = sum(counts.values())
    if total == 0:
        raise Failure(f"{path} holds no ASAP7 logic cell")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells at each level")
    for level in LEVELS:
        parser.add_argument(f"--{level}", metavar="FILE", help=f"netlist or database; default build/flow/{level}/final.odb")
    args = parser.parse_args()

    failed = 0
    for level in LEVELS:
        path = getattr(args, level) or ROOT / f"build/flow/{level}/final.odb"
        try:
            counts, total = share(path)
        except Failure as error:
            print(f"{level}: FAIL {error}")
            failed += 1
            continue
        percent = 100.0 * counts["SL"] / total
        verdict = "ok" if percent <= LIMIT_PCT else "FAIL"
        print(f"{level}: {counts['SL']} SLVT of {total} cells ({counts['L']} LVT, {counts['R']} RVT), "
              f"{percent:.1f}% against at most {LIMIT_PCT:g}%, {verdict}  [{path}]")
        failed += verdict != "ok"
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired:
        print("slvt_share: FAIL openroad timed out")
        sys.exit(1)
