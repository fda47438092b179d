#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCALE = 1.25
LIMIT_PCT = 3.0


class Failure(Exception):
    pass


def drops(path):
    """{supply net: drop in percent} from the ir check of a sign-off report."""
    path = Path(path)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} holds no ir check (verdict {report.get('verdict')}, not run: {report.get('not_run')})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise Failure(f"{path}: no drop in the item {item.get('name')}: {item.get('text')!r}")
        found[item["name"][5:]] = float(match[1])
    if not found:
        raise Failure(f"{path}: the ir check gives no drop/NET item (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description="summed static IR drop of the top and a partition at 1.25 times full load")
    parser.add_argument("--top", default=ROOT / "build/signoff/idir/report.json")
    parser.add_argument("--partition", default=ROOT / "build/signoff/idir_bank/report.json")
    args = parser.parse_args()

    top, partition = drops(args.top), drops(args.partition)
    if top.keys() != partition.keys():
        raise Failure(f"the levels name different supply nets: {sorted(top)} and {sorted(partition)}")

    failed = 0
    for net in sorted(top):
        total = SCALE * (top[net] + partition[net])
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        print(f"{net}: {SCALE:g} x ({top[net]:.3f}% top + {partition[net]:.3f}% partition) = {total:.3f}% "
              f"(at most {LIMIT_PCT:g}%), {verdict}")
        failed += verdict != "ok"
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"summed_ir: FAIL {error}")
        sys.exit(1)
