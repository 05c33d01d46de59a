# ---------------------------------------------------------------
# gds_prefix.py  Block-unique names for a GDS's generated via cells
# ---------------------------------------------------------------
# The DEF to GDS step makes one cell for each via of the DEF, named
# VIA_<via>. The power grid generator names its vias by cut rows,
# columns and spacing only, so two levels can hold vias of one name with
# different enclosures. When the top's GDS is merged with a partition's,
# cells of one name are taken as one cell and their shapes add up: the
# partition's larger M4 enclosure then lands on every top via of that
# name. Prefixing the block's own via cells with its name keeps each
# level's vias apart.
#
# Usage: $PYTHON_EXE flow/gds_prefix.py GDS PREFIX   (rewrites GDS)
import sys

import klayout.db as db


def main():
    gds_file, prefix = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_file)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = prefix + cell.name
            renamed += 1
    if renamed == 0:
        sys.exit(f"{gds_file}: no VIA_ cells found to rename")
    layout.write(gds_file)
    print(f"{gds_file}: {renamed} via cells renamed with prefix {prefix}")


if __name__ == "__main__":
    main()
