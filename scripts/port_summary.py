#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_summary.py: each placement's worst port slack and register spread
# ----------------------------------------------------------------------

import csv
import os
import sys

RUNS = {
    "func setup": ("ports_func_slow", "setup_ns"),
    "func hold": ("ports_func_fast", "hold_ns"),
    "shift setup": ("ports_shift_slow", "setup_ns"),
    "shift hold": ("ports_shift_fast", "hold_ns"),
}
COLUMNS = ["instance", "port", "direction", "setup_ns", "setup_clock_apart_ns",
           "hold_ns", "hold_clock_apart_ns"]


def fail(message):
    sys.exit(f"port_summary: {message}")


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def load(base, run):
    path = os.path.join(base, run, "port_slack.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{line}: {len(row)} fields")
            entry = dict(zip(COLUMNS, row))
            if entry["direction"] not in ("input", "output"):
                fail(f"{path}:{line}: direction '{entry['direction']}'")
            for key in COLUMNS[3:]:
                entry[key] = number(entry[key], f"{path}:{line}")
            rows.append(entry)
    if not rows:
        fail(f"{path} holds no row")
    return rows


def spread(rows, instance):
    """Partition register less top register, lowest and highest, with ports."""
    values = []
    for row in rows:
        if row["instance"] != instance:
            continue
        # port_slack.tsv gives launch less capture. The top register
        # launches through an input, so the sign is turned for inputs only.
        sign = -1.0 if row["direction"] == "input" else 1.0
        for key in ("setup_clock_apart_ns", "hold_clock_apart_ns"):
            if row[key] is not None:
                values.append((sign * row[key], row["port"]))
    if not values:
        fail(f"no register pair for {instance}")
    return min(values), max(values)


def main():
    if len(sys.argv) != 2:
        fail("usage: port_summary.py <checks/timing folder>")
    base = sys.argv[1]
    tables = {name: load(base, run) for name, (run, _) in RUNS.items()}
    instances = sorted({row["instance"] for row in tables["func setup"]})
    print("instance  " + "  ".join(f"{name:>11}" for name in RUNS))
    for instance in instances:
        worst = []
        for name, (run, key) in RUNS.items():
            values = [row[key] for row in tables[name]
                      if row["instance"] == instance and row[key] is not None]
            if not values:
                fail(f"no {key} for {instance} in {run}")
            worst.append(min(values))
        print(f"{instance:<8}  " + "  ".join(f"{value:>+11.3f}" for value in worst))
    print()
    print("partition register less top register, func (ns)")
    for instance in instances:
        parts = []
        for name in ("func setup", "func hold"):
            (low, low_port), (high, high_port) = spread(tables[name], instance)
            corner = "slow" if name == "func setup" else "fast"
            parts.append(f"{corner} {low:+.3f} ({low_port}) to {high:+.3f} ({high_port})")
        print(f"{instance:<8}  " + " | ".join(parts))


if __name__ == "__main__":
    main()
