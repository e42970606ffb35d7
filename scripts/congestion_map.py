"""Guntur-FRC congestion map

Run with python3 scripts/congestion_map.py --csv GCELLS.csv --out MAP.png
"""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    # Write 8-bit RGB rows without any outside package
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    # White up to 40% of the tracks, yellow at 70%, red at 100%, black above
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.4:
        return (255, 255, 255)
    if ratio < 0.7:
        return (255, 255, int(255 * (0.7 - ratio) / 0.3))
    return (255, int(255 * (1.0 - ratio) / 0.3), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--skip", default="Metal1", help="layers left out, with commas, since Metal1 is mostly rails and pins")
    args = parser.parse_args()

    # Read the gcells
    with open(args.csv) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        print("congestion map: no gcells in %s" % args.csv)
        return 2
    skipped = set(args.skip.split(",")) if args.skip else set()
    layers = sorted({key[: -len("_capacity")] for key in rows[0] if key.endswith("_capacity")} - skipped)
    xs = sorted({float(row["x0_um"]) for row in rows})
    ys = sorted({float(row["y0_um"]) for row in rows})
    column = {x: i for i, x in enumerate(xs)}
    line = {y: j for j, y in enumerate(ys)}

    # Take the share of the tracks in use over the layers of each gcell, and its busiest layer.
    # The usage holds the tracks that the routing stage's layer adjustments keep free, so 100% is a full gcell.
    ratios = {}
    busiest = {}
    over = 0
    for row in rows:
        capacity = sum(float(row[layer + "_capacity"]) for layer in layers)
        usage = sum(float(row[layer + "_usage"]) for layer in layers)
        worst = 0.0
        for layer in layers:
            layer_capacity = float(row[layer + "_capacity"])
            layer_usage = float(row[layer + "_usage"])
            if layer_usage > layer_capacity:
                worst = max(worst, 2.0)
            elif layer_capacity > 0:
                worst = max(worst, layer_usage / layer_capacity)
        if worst > 1.0:
            over += 1
        key = (column[float(row["x0_um"])], line[float(row["y0_um"])])
        ratios[key] = usage / capacity if capacity > 0 else 0.0
        busiest[key] = worst
    busy = sum(1 for ratio in busiest.values() if ratio >= 1.0)
    full = sum(1 for ratio in ratios.values() if ratio > 0.9)

    # Draw north up
    scale = args.scale
    width = len(xs) * scale
    height = len(ys) * scale
    pixels = []
    for j in reversed(range(len(ys))):
        row = []
        for i in range(len(xs)):
            row.extend(colour(ratios.get((i, j), 0.0)) * scale)
        pixels.extend([row] * scale)
    write_png(args.out, width, height, pixels)
    print("congestion map: %d x %d gcells on %s, %d over 90%% of all their tracks, %d with a full layer, %d over capacity"
          % (len(xs), len(ys), ", ".join(layers), full, busy, over))
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
