"""Guntur-FRC layer capacitance fit

Run with python3 scripts/fit_layer_rc.py --def ROUTED.def --spef SIGNOFF.spef
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Platform values in pF/um, for comparison
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-05}


def routed_lengths(path):
    # Sum each net's routed wire length per layer, in um
    lengths = {}
    name = None
    text = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                text = [line]
            elif name is not None:
                text.append(line)
            if name is not None and line.rstrip().endswith(";"):
                lengths[name] = layer_lengths("".join(text))
                name = None
    return lengths


def layer_lengths(text):
    totals = {}
    for part in re.split(r"\b(?:NEW|ROUTED)\b", text)[1:]:
        layer = re.match(r"\s*(\w+)", part).group(1)
        part = part.split("RECT")[0]
        x_last = y_last = None
        length = 0
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", part):
            x = x_last if x == "*" else int(x)
            y = y_last if y == "*" else int(y)
            if x_last is not None:
                length += abs(x - x_last) + abs(y - y_last)
            x_last, y_last = x, y
        totals[layer] = totals.get(layer, 0.0) + length / 1000.0
    return totals


def net_capacitance(path):
    # Read each net's total capacitance, in pF, from the SPEF
    names = {}
    totals = {}
    unit = 1.0
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                index, total = line.split()[1:3]
                totals[names.get(index, index)] = float(total) * unit
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=200.0, help="shortest net fitted, in um")
    args = parser.parse_args()

    print("fit: reading %s" % args.def_path, flush=True)
    lengths = routed_lengths(args.def_path)
    print("fit: reading %s" % args.spef, flush=True)
    capacitance = net_capacitance(args.spef)

    # Fit capacitance per um of each layer to the long nets
    rows = []
    totals = []
    for name, total in capacitance.items():
        layer_length = lengths.get(name)
        if layer_length is None or sum(layer_length.values()) < args.min_length:
            continue
        rows.append([layer_length.get(layer, 0.0) for layer in LAYERS])
        totals.append(total)
    if len(rows) < 100:
        print("fit: only %d nets matched between the DEF and the SPEF" % len(rows))
        return 2
    lengths_matrix = numpy.array(rows)
    measured = numpy.array(totals)
    fitted, _, _, _ = numpy.linalg.lstsq(lengths_matrix, measured, rcond=None)

    # Report the fit and how far the platform's values miss
    print("fit: %d nets of %.0f um or more" % (len(rows), args.min_length))
    for layer, value in zip(LAYERS, fitted):
        print("fit: %-7s %.3e pF/um, platform %s" % (layer, value, "%.3e" % PLATFORM[layer] if layer in PLATFORM else "-"))
    ratio = measured / (lengths_matrix @ fitted)
    print("fit: extracted over fitted, median %.3f, 90th percentile %.3f" % (numpy.median(ratio), numpy.percentile(ratio, 90)))
    platform = lengths_matrix @ numpy.array([PLATFORM.get(layer, 0.0) for layer in LAYERS])
    ratio = measured / platform
    print("fit: extracted over platform, median %.3f, 90th percentile %.3f, 99th percentile %.3f"
          % (numpy.median(ratio), numpy.percentile(ratio, 90), numpy.percentile(ratio, 99)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
