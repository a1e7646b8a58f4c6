# GDS of the partition

import os
import sys

import klayout.db as db


def main():
    def_file, out_file = sys.argv[1:3]
    design = os.environ["DESIGN"]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()
    macros = [os.path.splitext(os.path.basename(lef))[0] for lef in os.environ["MACRO_LEFS"].split()]

    # Read the DEF with the platform's layer map, the LEF files given by their full paths
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    print(f"gds: {def_file} read, {top.child_instances()} instances")

    # Replace the cells' abstracts by their layout; vias stay as the DEF drew them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in cell_gds:
        layout.read(gds)
        print(f"gds: {gds} merged")

    # Keep the design's own tree only
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    # The memories have no layout in the kit and stay empty; any other empty cell is an error
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if cell.name in macros:
                print(f"gds: {cell.name} left empty, a memory with no layout")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is not placed")
            errors += 1

    merged.write(out_file)
    print(f"gds: {out_file} written, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
