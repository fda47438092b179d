#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import asap7_cells  # noqa: E402
import verilog_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BLOCK = "idir_bank"
MACRO_MODELS = [ROOT / "sim/fakeram_256x64.v", ROOT / "sim/fakeregfile_32x46.v"]
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 64


class Failure(Exception):
    pass


def netlist_of(path, out_dir, name):
    """A .v is used as it is; a database is written out as Verilog first."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    if path.suffix != ".odb":
        return path
    verilog = out_dir / f"{name}.v"
    script = out_dir / f"{name}_write.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {verilog}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not verilog.is_file():
        raise Failure(f"openroad could not write {verilog}: {result.stdout[-300:]}{result.stderr[-300:]}")
    return verilog


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.chains = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def index(self, module):
        loads, drivers = {}, {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise Failure(f"{module.name}: {cell} {name} has a pin {pin} that no model declares")
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = f"{pin}[{width - 1 - position}]" if width > 1 or self._is_bus(cell, pin) else pin
                    (loads if direction == "input" else drivers).setdefault(net, []).append((cell, name, bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, None))
        outputs = set(module.port_bits("output"))
        return loads, outputs

    def _is_bus(self, cell, pin):
        return cell in self.modules and pin in self.modules[cell].ranges

    def walk(self, module, loads, outputs, net, inverted, seen):
        """Chain elements reachable from a net through buffers, inverters and assigns alone."""
        found = []
        if net in outputs and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for cell, name, pin in loads.get(net, []):
            if cell == "assign":
                if name not in seen:
                    seen.add(name)
                    found += self.walk(module, loads, outputs, name, inverted, seen)
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("block", (cell, name, pin), inverted))
            elif re.match(r"(BUF|HB\d|INV|CKINV)", cell):
                output = self._output_net(module, name)
                if output and output not in seen:
                    seen.add(output)
                    found += self.walk(module, loads, outputs, output, inverted ^ ("INV" in cell), seen)
        return found

    def _output_net(self, module, instance):
        if not hasattr(module, "outputs_of"):
            module.outputs_of = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    if self.direction(cell, pin) == "output":
                        module.outputs_of.setdefault(name, {})[pin] = bits
        pins = module.outputs_of.get(instance, {})
        for pin in ("Y", "QN", "Q"):
            if pin in pins and len(pins[pin]) == 1:
                return pins[pin][0]
        return None

    def trace(self, module_name):
        """{scan_in bit: (scan_out bit, flops, inversions)} of a module, hierarchy included."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        loads, outputs = self.index(module)
        pins_of = {name: pins for _, name, pins in module.instances}
        scan_flops = {name for cell, name, _ in module.instances if cell.startswith("SDF")}
        chained = set()
        chains = {}
        for start in sorted(module.bits("scan_in"), key=lambda bit: int(bit[8:-1]) if bit != "scan_in" else 0):
            net, flops, inverted = start, 0, False
            while True:
                found = self.walk(module, loads, outputs, net, inverted, {net})
                if not found:
                    raise Failure(f"{module_name}: the chain from {start} stops after {flops} flops at net {net}, "
                                  "which reaches no scan flop and no scan_out")
                if len(found) > 1:
                    places = ", ".join(str(entry[1]) for entry in found[:4])
                    raise Failure(f"{module_name}: the chain from {start} forks after {flops} flops at net {net} ({places})")
                kind, where, inverted = found[0]
                if kind == "port":
                    chains[start] = (where, flops, inverted)
                    break
                if kind == "flop":
                    if where in chained:
                        raise Failure(f"{module_name}: {where} is reached twice; the chain from {start} loops or merges")
                    chained.add(where)
                    flops += 1
                    inverted = not inverted
                    net = pins_of[where]["QN"][0]
                    continue
                cell, instance, pin = where
                inner = self.trace(cell)
                if pin not in inner:
                    raise Failure(f"{module_name}: {instance}.{pin} starts no chain inside {cell}")
                end, length, flipped = inner[pin]
                bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", end).groups()
                bits = pins_of[instance].get(bus, [])
                position = len(bits) - 1 - int(bit)
                if not 0 <= position < len(bits):
                    raise Failure(f"{module_name}: {instance}.{end} is not connected")
                flops += length
                inverted ^= flipped
                net = bits[position]
        if unchained := sorted(scan_flops - chained):
            raise Failure(f"{module_name}: {len(unchained)} scan flops lie on no chain, e.g. {unchained[0]}")
        self.chains[module_name] = chains
        return chains


def testbench(module, path, cycles):
    inputs = [name for name in module.order if module.ports[name] == "input"]
    outputs = [name for name in module.order if module.ports[name] == "output"]

    def declare(kind, name):
        span = module.ranges.get(name)
        return f"  {kind} {f'[{span[0]}:{span[1]}] ' if span else ''}{name};"

    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [declare("reg", name) for name in inputs]
    lines += [declare("wire", name) for name in outputs]
    lines += [f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;"]
    connections = ",\n    ".join(f".{name}({name})" for name in module.order)
    lines += [f"  {module.name} dut (\n    {connections}\n  );", "", "  initial begin"]
    lines += [f"    {name} = 0;" for name in inputs]
    lines += [
        "    scan_en = 1;",
        "    $readmemb(\"pattern.txt\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1;",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 0;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a level's netlist")
    parser.add_argument("level", choices=["idir", "idir_bank"])
    parser.add_argument("--netlist", help="the level's netlist (.v) or database (.odb); default: its final.v")
    parser.add_argument("--block", help="the partition's netlist or database, for the top; default: its final.v")
    parser.add_argument("--out", help="work folder; default build/checks/scan_shift/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = Path(args.out or ROOT / "build/checks/scan_shift" / args.level).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    netlists = [netlist_of(args.netlist or ROOT / f"build/flow/{args.level}/final.v", out_dir, args.level)]
    if args.level == "idir":
        netlists.append(netlist_of(args.block or ROOT / f"build/flow/{BLOCK}/final.v", out_dir, BLOCK))

    try:
        modules = verilog_netlist.read(*netlists)
    except verilog_netlist.NetlistError as error:
        raise Failure(str(error)) from None
    if args.level not in modules or (args.level == "idir" and BLOCK not in modules):
        raise Failure(f"the netlists define {', '.join(sorted(modules))}, not the level and its partition")
    cells = {cell for module in modules.values() for cell, _, _ in module.instances} - modules.keys()
    macros = {cell for cell in cells if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))}
    try:
        models = asap7_cells.write_models(cells - macros, out_dir)
    except asap7_cells.MissingCell as error:
        raise Failure(str(error)) from None
    directions = verilog_netlist.port_directions(models)
    for path in MACRO_MODELS:
        directions |= verilog_netlist.port_directions(path)
    if unknown := macros - directions.keys():
        raise Failure(f"no model of {', '.join(sorted(unknown))}")

    # structure
    design = Design(modules, directions)
    chains = design.trace(args.level)
    if not chains:
        raise Failure(f"{args.level} has no scan_in port")
    for start, (end, length, inverted) in chains.items():
        if start.replace("scan_in", "scan_out") != end:
            raise Failure(f"the chain from {start} ends on {end}")
        if length == 0:
            raise Failure(f"the chain from {start} holds no scan flop")

    # simulation
    longest = max(length for _, length, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    width = len(chains)
    rng = random.Random(args.seed)
    pattern = [[rng.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (out_dir / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    testbench(modules[args.level], out_dir / "scan_shift_tb.v", cycles)
    program = out_dir / "scan_shift.vvp"
    sources = [out_dir / "scan_shift_tb.v", *netlists, models, *MACRO_MODELS]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", *map(str, sources)],
                           capture_output=True, text=True, timeout=1200)
    (out_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise Failure(f"iverilog failed; see {out_dir / 'build.log'}: {build.stderr.strip()[:300]}")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1500, cwd=out_dir)
    (out_dir / "run.log").write_text(run.stdout + run.stderr)
    rows = {}
    for line in run.stdout.splitlines():
        if match := re.fullmatch(r"OUT (\d+) ([01xzXZ]+)", line):
            rows[int(match[1])] = match[2][::-1]
    if run.returncode != 0 or "DONE" not in run.stdout or len(rows) != cycles:
        raise Failure(f"the simulation did not finish; see {out_dir / 'run.log'}")

    failed = 0
    for start, (end, length, inverted) in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        bit = int(start[8:-1])
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if rows[cycle][bit] != str(pattern[cycle - length + 1][bit] ^ inverted)]
        verdict = "ok" if not wrong else f"FAIL, {len(wrong)} of {cycles - length + 1} bits wrong from cycle {wrong[0]}"
        print(f"{start} -> {end}: {length} flops, {'inverting' if inverted else 'true'}, {verdict}")
        failed += bool(wrong)
    print(f"scan_shift {args.level}: {len(chains) - failed} of {len(chains)} chains shift, longest {longest} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL time-out in {error.cmd[0]}")
        sys.exit(1)
