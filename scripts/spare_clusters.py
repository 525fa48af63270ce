#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_clusters.py: spare cluster sites and their reach
# ----------------------------------------------------------------------

"""Usage: spare_clusters.py plan CELLS.txt AREAS.txt RADIUS OUT.txt
          spare_clusters.py verify CELLS.txt SPARES.txt KINDS REACH [UNREACHED.txt]

plan reads the top's logic cells (x y, um) and the free areas (FIXED
x0 y0 x1 y1 for a site that must be taken, AREA and FENCE rectangles)
and writes cluster sites, the fixed ones first, then greedily the site
that reaches most of the cells not yet reached within RADIUS.

verify reads the placed spares (cluster kind x y) and fails unless every
logic cell has one cluster with a spare of every kind within REACH. With
UNREACHED.txt it also writes each cell out of reach there (x y, um),
with the cluster nearest to serving it and that cluster's kinds beyond
REACH of it (x y CLUSTER KIND,KIND...).
"""

import math
import sys

BIN = 20.0


def fail(message):
    print(f"spare_clusters: {message}", file=sys.stderr)
    sys.exit(1)


def points(path):
    result = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                fail(f"{path}: cannot read '{line.strip()}'")
            result.append((float(fields[0]), float(fields[1])))
    if not result:
        fail(f"{path} holds no cell")
    return result


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def plan(cells_path, areas_path, radius, out_path):
    cells = points(cells_path)
    fixed, areas, fences = [], [], []
    with open(areas_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            values = [float(value) for value in fields[1:]]
            {"FIXED": fixed, "AREA": areas, "FENCE": fences}[fields[0]].append(values)
    if not areas:
        fail(f"{areas_path} holds no area")

    # Cells counted per bin, so that a site is scored against bins
    weights = {}
    for x, y in cells:
        key = (int(x // BIN), int(y // BIN))
        weights[key] = weights.get(key, 0) + 1
    bins = sorted(weights)
    centres = {key: ((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN) for key in bins}

    # Candidate sites: bin centres with cells, in a free area, off fences
    candidates = []
    for key in bins:
        x, y = centres[key]
        if any(inside(x, y, box) for box in areas) and not any(inside(x, y, box) for box in fences):
            candidates.append((x, y))
    if not candidates:
        fail("no candidate site")

    # A bin is reached when its far corner is within the radius
    slack = BIN / math.sqrt(2.0)
    span = int(radius // BIN) + 1

    def reach_of(site):
        home = (int(site[0] // BIN), int(site[1] // BIN))
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                key = (home[0] + dx, home[1] + dy)
                if key in weights:
                    cx, cy = centres[key]
                    if math.hypot(cx - site[0], cy - site[1]) + slack <= radius:
                        found.append(key)
        return found

    reaches = [reach_of(site) for site in candidates]
    open_bins = set(bins)
    sites = []
    for site in fixed:
        sites.append((site[0], site[1]))
        open_bins.difference_update(reach_of(sites[-1]))
    while open_bins:
        best, best_count = None, 0
        for index, keys in enumerate(reaches):
            count = sum(weights[key] for key in keys if key in open_bins)
            if count > best_count:
                best, best_count = index, count
        if best is None:
            fail(f"{len(open_bins)} bins that no site reaches, first at {centres[min(open_bins)]}")
        sites.append(candidates[best])
        open_bins.difference_update(reaches[best])

    # Greedy sites that later ones made redundant are dropped, latest first
    chosen = [reach_of(site) for site in sites]
    for index in range(len(sites) - 1, len(fixed) - 1, -1):
        others = set()
        for other, keys in enumerate(chosen):
            if other != index and keys is not None:
                others.update(keys)
        if others.issuperset(chosen[index]):
            chosen[index] = None
    sites = [site for site, keys in zip(sites, chosen) if keys is not None]

    with open(out_path, "w") as handle:
        for x, y in sites:
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"clusters: {len(sites)} ({len(fixed)} fixed), {len(cells)} logic cells, radius {radius:g} um")


def verify(cells_path, spares_path, kinds, reach, unreached_path=None):
    cells = points(cells_path)
    clusters = {}
    with open(spares_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{spares_path}: cannot read '{line.strip()}'")
            clusters.setdefault(fields[0], {}).setdefault(fields[1], []).append((float(fields[2]), float(fields[3])))
    if not clusters:
        fail(f"{spares_path} holds no spare")
    for name, held in sorted(clusters.items()):
        missing = [kind for kind in kinds if kind not in held]
        if missing:
            fail(f"cluster {name} lacks {' '.join(missing)}")

    worst, unreached = 0.0, []
    for x, y in cells:
        best, best_name = None, None
        for name, held in clusters.items():
            far = max(min(math.hypot(x - sx, y - sy) for sx, sy in held[kind]) for kind in kinds)
            if best is None or far < best:
                best, best_name = far, name
        worst = max(worst, best)
        if best > reach:
            held = clusters[best_name]
            beyond = [kind for kind in kinds
                      if min(math.hypot(x - sx, y - sy) for sx, sy in held[kind]) > reach]
            unreached.append((x, y, best, best_name, beyond))
    if unreached_path is not None:
        with open(unreached_path, "w") as handle:
            for x, y, best, name, beyond in unreached:
                handle.write(f"{x:.2f} {y:.2f} {name} {','.join(beyond)}\n")
    print(f"cells: {len(cells)}, clusters: {len(clusters)}, worst reach {worst:.1f} um against {reach:g} um")
    if unreached:
        for x, y, best, name, beyond in unreached[:5]:
            print(f"cell at ({x:.1f}, {y:.1f}) has every kind only {best:.1f} um away")
        fail(f"{len(unreached)} logic cells beyond {reach:g} um of a full cluster")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "plan":
        plan(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) in (6, 7) and sys.argv[1] == "verify":
        verify(sys.argv[2], sys.argv[3], sys.argv[4].split(","), float(sys.argv[5]),
               sys.argv[6] if len(sys.argv) == 7 else None)
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
