import os
import re
import subprocess
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# the platform's releases; the kit ships a second one of some views
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# physical cells with no signal pins
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)\w*_ASAP7_75t_(SL|L|R)$")

# Yosys reads no statetable, so the clock gate is written here. The latch is
# blocking so that the gated clock rises in the same delta as a free one, and
# flops behind a gate do not see their neighbours' new values.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class MissingCell(Exception):
    pass


def liberty_files(flavor, corner="TT"):
    found = []
    for group, release in GROUPS.items():
        found += sorted(LIBRARY.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{release}.lib*"))
    if len(found) != len(GROUPS):
        raise MissingCell(f"expected {len(GROUPS)} {flavor} {corner} Liberty files in {LIBRARY}, found {len(found)}")
    return found


def write_models(cells, out_dir):
    """Write models of the named kit cells into out_dir/asap7_cells.v and return its path."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    cells = sorted(cells)
    unknown = [cell for cell in cells if not CELL.match(cell)]
    if unknown:
        raise MissingCell(f"not ASAP7 cells: {' '.join(unknown[:5])}")

    texts = []
    wanted = set()
    for cell in cells:
        if PHYSICAL.match(cell):
            texts.append(f"module {cell} ();\nendmodule\n")
        elif cell.startswith("ICG"):
            texts.append(CLOCK_GATE.format(name=cell))
        else:
            wanted.add(cell)

    if wanted:
        flavors = sorted({CELL.match(cell)[1] for cell in wanted})
        script = []
        for flavor in flavors:
            for path in liberty_files(FLAVORS[flavor]):
                script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}")
        script.append("select " + " ".join(sorted(wanted)))
        script.append(f"write_verilog -noattr -selected {out_dir / 'liberty_all.v'}")
        (out_dir / "cells.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(out_dir / "cells.ys")], capture_output=True, text=True,
                                timeout=600)
        if result.returncode != 0:
            raise MissingCell(f"yosys could not build cell models: {result.stderr.strip()[-400:]}")
        text = (out_dir / "liberty_all.v").read_text()
        built = set(re.findall(r"^module (\w+)", text, re.M))
        missing = wanted - built
        if missing:
            raise MissingCell(f"Liberty gives no model of {' '.join(sorted(missing)[:5])}")
        texts.append(text)

    path = out_dir / "asap7_cells.v"
    path.write_text("\n".join(texts))
    return path
