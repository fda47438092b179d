#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import asap7_cells  # noqa: E402
import verilog_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = [ROOT / "sim/fakeram_256x64.v", ROOT / "sim/fakeregfile_32x46.v"]
PERIOD_NS = 1.111

# every change of a macro enable is printed with its time
MONITOR = """`timescale 1ns/1ps
module idle_enable_monitor (input logic enable);
  always @(enable)
    $display("ENABLE %m %0.3f %b", $realtime, enable);
endmodule

bind fakeram_256x64 idle_enable_monitor u_idle_ce (.enable(ce_in));
bind fakeregfile_32x46 idle_enable_monitor u_idle_ren (.enable(ren_in));
bind fakeregfile_32x46 idle_enable_monitor u_idle_wen (.enable(wen_in));
"""


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="no macro enable toggles or stays high in the idle run's window")
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="the top's and the partition's netlists; default their final.v")
    parser.add_argument("--log", help="judge the log of an earlier run instead of simulating")
    parser.add_argument("--out", help="work folder; default build/checks/idle_check")
    parser.add_argument("-j", dest="cores", type=int, default=2)
    args = parser.parse_args()

    out_dir = Path(args.out or ROOT / "build/checks/idle_check").resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if args.log:
        text = Path(args.log).read_text()
    else:
        text = simulate(args, out_dir)
    return judge(text)


def simulate(args, out_dir):
    netlists = [Path(path).resolve() for path in args.netlist or
                [ROOT / "build/flow/idir/final.v", ROOT / "build/flow/idir_bank/final.v"]]
    for path in netlists:
        if not path.is_file():
            raise Failure(f"{path} does not exist")
    try:
        cells = {cell for cell in verilog_netlist.cell_types(*netlists) if "_ASAP7_75t_" in cell}
        models = asap7_cells.write_models(cells, out_dir)
    except (verilog_netlist.NetlistError, asap7_cells.MissingCell) as error:
        raise Failure(str(error)) from None
    monitor = out_dir / "idle_enable_monitor.sv"
    monitor.write_text(MONITOR)

    bench = json.loads((ROOT / "designs/idir.json").read_text())["bench"]
    sources = [ROOT / "rtl/idir_pkg.sv", models, *MACRO_MODELS, *netlists, monitor,
               *(ROOT / path for path in bench["files"])]
    build_dir = out_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-O1", "--build-jobs", str(args.cores), "--top-module", bench["top"], "--Mdir", str(build_dir), "-o", "idle_sim",
               *map(str, sources)]
    env = dict(os.environ, MAKEFLAGS=f"-j{args.cores}")
    build = subprocess.run(command, capture_output=True, text=True, timeout=1500, env=env)
    (out_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "%Error" in line]
        raise Failure(f"verilator failed; see {out_dir / 'build.log'}: {' '.join(errors[:2])[:300]}")
    run = subprocess.run([str(build_dir / "idle_sim"), "+test=idle", f"+period_ns={PERIOD_NS}"], capture_output=True,
                         text=True, timeout=1200, cwd=ROOT)
    (out_dir / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise Failure(f"the idle run crashed (exit {run.returncode}); see {out_dir / 'run.log'}")
    return run.stdout


def judge(text):
    verdicts = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if verdicts != ["BENCH PASS"]:
        raise Failure(f"the idle run did not pass: {verdicts or 'no verdict'}")
    figures = dict(re.findall(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$", text, re.M))
    if len(figures) != 2:
        raise Failure("the idle run printed no window_start_ns and window_end_ns")
    start, end = float(figures["window_start_ns"]), float(figures["window_end_ns"])
    if not 0 <= start < end:
        raise Failure(f"the window {start} to {end} ns is empty")

    # value of each enable at the window's start, and changes inside it
    events = {}
    for path, time, level in re.findall(r"^ENABLE (.+) ([0-9.]+) ([01xz])$", text, re.M):
        events.setdefault(path, []).append((float(time), level))
    value, changes = {}, {}
    for path, seen in events.items():
        before = [level for time, level in seen if time <= start]
        value[path] = before[-1] if before else ("1" if seen[0][1] == "0" else "0")
        changes[path] = [(time, level) for time, level in seen if start < time <= end]
    rams = sum(".u_idle_ce" in path for path in value)
    queues = sum(".u_idle_ren" in path or ".u_idle_wen" in path for path in value)
    if rams != 32 or queues != 16:
        raise Failure(f"the monitor saw {rams} of 32 ce_in and {queues} of 16 ren_in/wen_in; "
                      "every enable must change at least once in the sweep after reset")

    offenders = sorted(path for path in value if value[path] != "0" or changes[path])
    for path in offenders[:10]:
        print(f"{path}: {value[path]} at the window's start, {len(changes.get(path, []))} changes inside it")
    print(f"idle window {start:.3f} to {end:.3f} ns: {len(offenders)} of {rams + queues} macro enables high or toggling")
    return 1 if offenders else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"idle_check: FAIL {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"idle_check: FAIL time-out in {Path(error.cmd[0]).name}")
        sys.exit(1)
