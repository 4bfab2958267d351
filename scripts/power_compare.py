"""Side-by-side tables of two power splits (split.txt of make check-power) for a run record."""
import argparse
import sys

COLUMNS = ["full", "idle"] + [f"W{window}" for window in range(1, 17)]
HEADER = COLUMNS + ["bench W16", "bench W15"]


def load(path):
    rows = {}
    order = []
    section = None
    with open(path) as stream:
        for line in stream:
            parts = line.split()
            if not parts:
                continue
            if parts[0] in ("group", "unit"):
                section = parts[0]
                continue
            if section is None:
                continue
            values = parts[len(parts) - len(HEADER):]
            name = " ".join(parts[:len(parts) - len(HEADER)])
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                sys.exit(f"{path}: unreadable line: {line.rstrip()}")
            rows[(section, name)] = dict(zip(COLUMNS, numbers))
            order.append((section, name))
    if not rows:
        sys.exit(f"{path}: no split found")
    return rows, order


def table(section, title, before, after, order):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "", f"   * - {section}"]
    lines += [f"     - {column.replace('W', 'W ')}" for column in COLUMNS]
    for key in order:
        if key[0] != section or key not in before:
            continue
        if section == "unit" and max(after[key][column] for column in COLUMNS) < 0.01:
            continue
        lines.append("   * - " + key[1].replace("*", "\\*"))
        lines += [f"     - {before[key][column]:.3f} / {after[key][column]:.3f}" for column in COLUMNS]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before, _ = load(arguments.before)
    after, order = load(arguments.after)
    missing = [key for key in order if key not in before]
    if missing:
        sys.exit(f"rows missing from {arguments.before}: {missing}")
    print("\n".join(table("group", "By group", before, after, order) + table("unit", "By unit", before, after, order)))


if __name__ == "__main__":
    main()
