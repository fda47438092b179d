#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_V = 0.7


class Failure(Exception):
    pass


def read_drops(path, net):
    """Drop in mV at every cell supply pin of one rail, from sign-off's voltage table."""
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    points = []
    with path.open(newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number}: cannot read {row}") from None
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((x, y, 1000 * drop, row[0]))
    if not points:
        raise Failure(f"{path} has no pins")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of the static IR drop of one level and rail")
    parser.add_argument("level", choices=["idir", "idir_bank"])
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("--run", help="sign-off output folder; default build/signoff/LEVEL")
    parser.add_argument("--out", help="picture; default runs/ir_LEVEL_NET.png")
    parser.add_argument("--tile", type=float, default=1.08, help="tile size in um")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a tile")
    args = parser.parse_args()

    run = Path(args.run) if args.run else ROOT / "build/signoff" / args.level
    out = Path(args.out) if args.out else ROOT / "runs" / f"ir_{args.level}_{args.net}.png"
    points = read_drops(run / "ir" / f"{args.net}.voltage.csv", args.net)

    width_um = max(x for x, _, _, _ in points)
    height_um = max(y for _, y, _, _ in points)
    columns = int(width_um / args.tile) + 1
    rows = int(height_um / args.tile) + 1
    tiles = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        row, column = rows - 1 - int(y / args.tile), int(x / args.tile)
        if tiles[row][column] is None or drop > tiles[row][column]:
            tiles[row][column] = drop

    worst = max(points, key=lambda point: point[2])
    scale = worst[2] if worst[2] > 0 else 1.0
    pixels = []
    for line in tiles:
        row_pixels = []
        for drop in line:
            row_pixels += [(0, 0, 0) if drop is None else colour(max(drop, 0.0) / scale)] * args.zoom
        pixels += [row_pixels] * args.zoom
    write_png(out, columns * args.zoom, rows * args.zoom, pixels)
    print(f"ir_map {args.level} {args.net}: worst drop {worst[2]:.3f} mV ({100 * worst[2] / 1000 / SUPPLY_V:.3f}%) "
          f"at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}); {len(points)} pins in {columns} x {rows} tiles "
          f"of {args.tile} um; red is the worst drop, blue none; written to {out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"ir_map: FAIL {failure}")
        sys.exit(1)
