#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py: sign-off power of the top by group
# ----------------------------------------------------------------------

import csv
import json
import sys

SRAM_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")

if len(sys.argv) != 2:
    sys.exit("usage: power_groups.py SIGNOFF_OUT (for example build/signoff/vsa_top)")
folder = sys.argv[1]

with open(f"{folder}/report.json") as handle:
    figures = json.load(handle)["figures"]

# Partitions split from SRAMs
sram = 0.0
partitions = 0.0
with open(f"{folder}/power/instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["cell"] in SRAM_MASTERS:
            sram += float(row["total_w"]) * 1e3
        elif row["cell"] == "vsa_part":
            partitions += float(row["total_w"]) * 1e3

macro = figures["macro_power_mw"]
if partitions == 0.0:
    partitions = macro - sram

groups = [
    ("clock network", figures["clock_power_mw"]),
    ("registers", figures["sequential_power_mw"]),
    ("combinational", figures["combinational_power_mw"]),
    ("SRAM macros", sram),
    ("partitions", partitions),
]
for name, value in groups:
    print(f"{name:<15} {value:8.3f} mW")
print(f"{'total':<15} {figures['power_mw']:8.3f} mW")
