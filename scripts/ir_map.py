"""Picture of the static drop of both rails from the sign-off IR check.

Each instance pin of the voltage files is painted at its place, the worst of
the two rails in each pixel, from blue (no drop) through green and yellow to
red at the limit of 3%. Pixels between pin rows take the worst of their
neighbours.
"""
import argparse
import csv
import subprocess
import sys


def read_drops(path, supply, volts):
    drops = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit("IR MAP ERROR: %s has the columns %s" % (path, header))
        for row in rows:
            drops.append((float(row[3]), float(row[4]), abs(float(row[5]) - supply) / volts))
    if not drops:
        sys.exit("IR MAP ERROR: %s holds no pins" % path)
    return drops


RAMP = [(0.0, (20, 20, 120)), (1 / 3, (0, 170, 80)), (2 / 3, (240, 220, 0)), (1.0, (230, 0, 0))]


def colour(share):
    level = min(share / 0.03, 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return bytes(int(a + part * (b - a)) for a, b in zip(first, second))
    return bytes(RAMP[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--width", type=float, default=168.369)
    parser.add_argument("--height", type=float, default=112.972)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.width * args.scale) + 1
    rows = int(args.height * args.scale) + 1
    worst = [[0.0] * columns for _ in range(rows)]
    peak = {}
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        drops = read_drops("%s/%s.voltage.csv" % (args.ir, net), supply, args.volts)
        peak[net] = max(drop for _, _, drop in drops)
        for x, y, drop in drops:
            column = min(columns - 1, max(0, int(x * args.scale)))
            row = min(rows - 1, max(0, rows - 1 - int(y * args.scale)))
            worst[row][column] = max(worst[row][column], drop)

    spread = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            spread[row][column] = max(worst[r][column] for r in range(max(0, row - 1), min(rows, row + 2)))
    worst = spread

    pixels = bytearray()
    for line in worst:
        for share in line:
            pixels += colour(share)
    ppm = b"P6\n%d %d\n255\n" % (columns, rows) + bytes(pixels)
    subprocess.run(["convert", "ppm:-", args.out], input=ppm, check=True)
    print("IR MAP worst VDD %.2f%%, VSS %.2f%%, written to %s" % (100 * peak["VDD"], 100 * peak["VSS"], args.out))


if __name__ == "__main__":
    main()
