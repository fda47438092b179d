#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/checks/power_ratio"
LEVELS = {"idir": 1, "idir_bank": 4}
LOADS = {"full": "workload", "quarter": "quarter", "idle": "idle"}
LIMITS = {"quarter": 0.40, "idle": 0.15}


class Failure(Exception):
    pass


def report_path(level, load, base=OUT):
    return Path(base) / level / load / "report.json"


def run_signoff(level, load, cores):
    """Sign-off's own power check, on the bench run that the [vars] entry load selects."""
    command = ["signoff", "run", f"signoff/{level}.toml", "--only", "power", "-D", f"load={LOADS[load]}",
               "--out", str(report_path(level, load).parent), "-j", str(cores)]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3 * 3600)
    (OUT / f"{level}_{load}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report_path(level, load).is_file():
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise Failure(f"signoff power of {level} on {load} load did not run: {' '.join(lines[-2:])}")


def cell_power(level, load, base):
    """Standard-cell power in mW: the total less the macros, hardened partitions included."""
    path = report_path(level, load, base)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Failure(f"{path}: the power check is {check.get('status', 'missing')}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        raise Failure(f"{path} has no power_mw or macro_power_mw")
    total, macros = float(figures["power_mw"]), float(figures["macro_power_mw"])
    if total <= 0 or macros < 0 or macros > total:
        raise Failure(f"{path}: power_mw {total} and macro_power_mw {macros} do not make sense")
    return total - macros


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the quarter and idle loads against full load")
    parser.add_argument("--run", action="store_true", help="run signoff's power check on each load first")
    parser.add_argument("--reports", default=OUT, help="folder of LEVEL/LOAD/report.json; default build/checks/power_ratio")
    parser.add_argument("-j", dest="cores", type=int, default=2)
    args = parser.parse_args()

    if args.run and Path(args.reports).resolve() != OUT.resolve():
        raise Failure("--run writes to build/checks/power_ratio and reads from there")
    if args.run:
        OUT.mkdir(parents=True, exist_ok=True)
        for level in LEVELS:
            for load in LOADS:
                run_signoff(level, load, args.cores)

    power = {load: {level: cell_power(level, load, args.reports) for level in LEVELS} for load in LOADS}
    die = {load: sum(copies * power[load][level] for level, copies in LEVELS.items()) for load in LOADS}
    if die["full"] <= 0:
        raise Failure("full-load standard-cell power is zero")

    for level in LEVELS:
        if power["full"][level] <= 0:
            raise Failure(f"full-load standard-cell power of {level} is zero")

    print("load     top mW  partition mW   die mW")
    for load in LOADS:
        print(f"{load:8} {power[load]['idir']:7.3f} {power[load]['idir_bank']:13.3f} {die[load]:8.3f}")
    failed = 0
    totals = {"top": {load: power[load]["idir"] for load in LOADS},
              "partition": {load: power[load]["idir_bank"] for load in LOADS},
              "die": die}
    for name, figures in totals.items():
        for load, limit in LIMITS.items():
            ratio = figures[load] / figures["full"]
            verdict = "ok" if ratio <= limit else "FAIL"
            print(f"{name} {load}: {100 * ratio:.1f}% of full load (at most {100 * limit:g}%), {verdict}")
            failed += verdict != "ok"
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"power_ratio: FAIL {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        print("power_ratio: FAIL signoff timed out")
        sys.exit(1)
