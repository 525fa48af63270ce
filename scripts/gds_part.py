#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_part.py: stream the routed partition DEF to GDS
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
CELLS = os.path.join(PDK, "libs.ref", "sg13g2_stdcell")
SRAMS = os.path.join(PDK, "libs.ref", "sg13g2_sram")
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# The SRAM layouts hold a few bit-cell placeholders with no shapes.
ALLOWED_EMPTY = ("RM_IHPSG13_1P_BITKIT_16x2_",)


def main(def_file, gds_file):
    top_name = "vsa_part"

    # ------------------------------------------------------------------
    # Technology and LEF
    # ------------------------------------------------------------------

    # The LEF files are given by absolute path. The .lyt's own LEF list is
    # resolved from the DEF's folder, and a missing LEF there only costs
    # the vias a warning.
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(PLATFORM, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        os.path.join(CELLS, "lef", "sg13g2_tech.lef"),
        os.path.join(CELLS, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(SRAMS, "lef", master + ".lef") for master in SRAM_MASTERS]
    options.lefdef_config = lefdef

    # ------------------------------------------------------------------
    # DEF and cell layouts
    # ------------------------------------------------------------------

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{def_file} has no cell {top_name}")

    # Cells from LEF carry only abstracts: clear them so the kit's
    # layouts replace them, and keep the vias that the DEF produced.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    layout.read(os.path.join(CELLS, "gds", "sg13g2_stdcell.gds"))
    for master in SRAM_MASTERS:
        layout.read(os.path.join(SRAMS, "gds", master + ".gds"))

    # ------------------------------------------------------------------
    # Top cell and its tree only
    # ------------------------------------------------------------------

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith(ALLOWED_EMPTY):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, {gds_file} not written")

    result.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_part.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
