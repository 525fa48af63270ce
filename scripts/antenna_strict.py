#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_strict.py: gate shapes of the strict antenna deck's report
# ----------------------------------------------------------------------

"""Usage: antenna_strict.py REPORT.lyrdb LIMIT

Lists every gate shape that the strict antenna deck reports, with the
largest cumulative ratio of its layers, and fails when one lies over
LIMIT or the report cannot be read.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  antenna strict: cannot read {path}: {error}")
        sys.exit(1)
    if "<report-database>" not in text:
        print(f"FAIL  antenna strict: {path} is not a report database")
        sys.exit(1)
    shapes = {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        values = re.findall(r"<value>(.*?)</value>", item, re.S)
        polygon = [value for value in values if value.startswith("polygon")]
        sums = [float(match.group(1)) for value in values
                for match in [re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", value)] if match]
        if not polygon or not sums:
            print(f"FAIL  antenna strict: an item of {path} has no shape or ratio")
            sys.exit(1)
        corner = re.search(r"\(([0-9.-]+),([0-9.-]+)", polygon[0]).groups()
        shapes[corner] = max(shapes.get(corner, 0.0), max(sums))
    over = {corner: ratio for corner, ratio in shapes.items() if ratio > limit}
    for (x, y), ratio in sorted(shapes.items(), key=lambda entry: -entry[1]):
        print(f"{'MISS' if ratio > limit else 'ok  '}  gate at ({x}, {y}) ratio {ratio:.2f}")
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict}  antenna strict: {len(shapes)} gate shapes over 200, {len(over)} over {limit:g}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
