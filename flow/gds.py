"""Streams a routed DEF to GDS, putting each cell's own layout in place of its abstract."""
import re
import sys

import klayout.db as db


def main(def_file, tech_file, out_file, allow_empty, *files):
    lefs = [name for name in files if name.endswith(".lef")]
    layouts = [name for name in files if name.endswith(".gds")]

    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    design = db.Layout()
    design.read(def_file, options)
    top = design.top_cell()

    macros = set()
    for name in lefs:
        with open(name) as lef:
            macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    placed = {design.cell(index).name for index in top.called_cells()} & macros
    filled = set()
    for name in layouts:
        library = db.Layout()
        library.read(name)
        for cell in library.each_cell():
            if cell.name in placed and cell.name not in filled:
                target = design.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                filled.add(cell.name)

    empty = sorted(placed - filled)
    refused = [name for name in empty if not re.fullmatch(allow_empty, name)]
    if refused:
        sys.exit(f"no layout for {len(refused)} cells, first {refused[0]}")
    for name in empty:
        print(f"kept as abstract: {name}")

    design.write(out_file)
    print(f"wrote {out_file}: {len(filled)} cells from layouts, {len(empty)} abstracts")


if __name__ == "__main__":
    main(*sys.argv[1:])
