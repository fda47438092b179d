#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import asap7_cells  # noqa: E402
import verilog_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = Path(__file__).parent / "four_state_tb.v"
MACRO_MODELS = [ROOT / "sim/fakeram_256x64.v", ROOT / "sim/fakeregfile_32x46.v"]


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="four-state run of the top: no control output unknown after reset")
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="run netlists (the top's and the partition's) instead of the RTL")
    parser.add_argument("--out", help="work folder; default build/checks/four_state/rtl or netlist")
    args = parser.parse_args()

    out_dir = Path(args.out or ROOT / "build/checks/four_state" / ("netlist" if args.netlist else "rtl")).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        design = [Path(path).resolve() for path in args.netlist]
        for path in design:
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        try:
            cells = {cell for cell in verilog_netlist.cell_types(*design) if "_ASAP7_75t_" in cell}
        except verilog_netlist.NetlistError as error:
            raise Failure(str(error)) from None
    else:
        files = json.loads((ROOT / "designs/idir.json").read_text())["files"]
        design = [ROOT / path for path in files]
        # the clock-gate wrapper is the only kit cell in the RTL
        cells = {"ICGx1_ASAP7_75t_R"}
    try:
        models = asap7_cells.write_models(cells, out_dir)
    except asap7_cells.MissingCell as error:
        raise Failure(str(error)) from None

    program = out_dir / "four_state.vvp"
    sources = [BENCH, *design, models, *MACRO_MODELS]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "four_state_tb", *map(str, sources)],
                           capture_output=True, text=True, timeout=1200)
    (out_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise Failure(f"iverilog failed; see {out_dir / 'build.log'}: {build.stderr.strip()[:300]}")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1200, cwd=out_dir)
    (out_dir / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("UNKNOWN", "watched", "FOUR_STATE"))]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith("FOUR_STATE")]
    if run.returncode != 0 or verdicts != ["FOUR_STATE PASS"]:
        raise Failure(f"{'RTL' if not args.netlist else 'netlist'} run; see {out_dir / 'run.log'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"four_state: FAIL {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"four_state: FAIL time-out in {error.cmd[0]}")
        sys.exit(1)
