# GDS merge

import re

import pya

lef_list = lef_files.split()
gds_list = cell_gds.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# list the masters that the DEF places
masters = set()
with open(def_file) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            masters.add(words[2])
if not masters:
    raise RuntimeError(f"no components found in {def_file}")

# Empty the cells made from LEF abstracts, so that the library layouts fill them when read by name.
for name in masters:
    if layout.has_cell(name):
        layout.cell(name).clear()
for path in gds_list:
    layout.read(path)
    print(f"Read {path}")

# keep only the design's own hierarchy
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Every placed master needs a layout, unless its name says that it has none.
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if empty_pattern is not None and empty_pattern.fullmatch(cell.name):
        print(f"Cell {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# drop the reader's layers that have a name but no GDS number
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.layer < 0:
        print(f"Layer {info.name} has no GDS number and is left out")
        merged.delete_layer(index)

merged.write(gds_file)
print(f"Wrote {gds_file}: {merged.cells()} cells, {len(merged.layer_indexes())} layers")
