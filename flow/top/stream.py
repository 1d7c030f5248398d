# ----------------------------------------------------------------------------
# stream.py  Top GDS from the final DEF and the partition's GDS
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode with these variables (-rd): design, def_file,
# gds_file, partition_lef, partition_gds and kit (the PDK's views, layer map
# and layouts).

import os
import sys

import pya

# Paths are made absolute, since the DEF reader takes a relative LEF path
# from the DEF's folder.
kit = os.path.abspath(globals()["kit"])
partition_gds = os.path.abspath(globals()["partition_gds"])
partition_lef = os.path.abspath(globals()["partition_lef"])

partition_name = "idwt_plane"
sram_names = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# ============================================================================
# Views
# ============================================================================

# The LEFs are the ones that the layout was built with, named by absolute
# path, so that no via or cell is lost to a path taken from the DEF's folder.
# The partition's SRAMs need the smaller SRAM's layout too.
libs = os.path.join(kit, "libs.ref")
lef_files = [
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(libs, "sg13g2_sram", "lef", sram_names[0] + ".lef"),
    partition_lef,
]
gds_files = [os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(libs, "sg13g2_sram", "gds", name + ".gds") for name in sram_names]
for path in lef_files + gds_files + [partition_gds]:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing {path}")

technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

# Placement regions, blockages and outlines are the database's own and have
# no mask layer.
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False

# ============================================================================
# Top and kit layouts
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# Each cell read from its LEF is emptied and takes its layout from a GDS;
# the vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# ============================================================================
# Partition
# ============================================================================

# The partition's own cells (its vias) are copied under names that carry
# the partition's, since the top's DEF may define vias of the same names.
# Its kit cells are the top's, already read from the kit.
source = pya.Layout()
source.read(partition_gds)
if source.dbu != layout.dbu:
    sys.exit(f"stream: {partition_gds} has a database unit of {source.dbu}, the top {layout.dbu}")
source_top = source.cell(partition_name)
target_top = layout.cell(partition_name)
if source_top is None or target_top is None:
    sys.exit(f"stream: no cell {partition_name} in {partition_gds} or in the top")


def copy_shapes(from_cell, to_cell):
    for index in source.layer_indexes():
        to_layer = layout.layer(source.get_info(index))
        to_cell.shapes(to_layer).insert(from_cell.shapes(index))


copy_shapes(source_top, target_top)
own_cells = {}
errors = 0
for instance in source_top.each_inst():
    child = source.cell(instance.cell_index)
    if child.name.startswith("VIA_"):
        if child.name not in own_cells:
            if child.child_cells():
                sys.exit(f"stream: via {child.name} of {partition_name} holds cells")
            copy = layout.create_cell(f"{partition_name}_{child.name}")
            copy_shapes(child, copy)
            own_cells[child.name] = copy.cell_index()
        index = own_cells[child.name]
    else:
        kit_cell = layout.cell(child.name)
        if kit_cell is None:
            print(f"stream: {partition_name} places {child.name}, which the kit's layouts lack")
            errors += 1
            continue
        index = kit_cell.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = index
    target_top.insert(array)
if errors:
    sys.exit(f"stream: {errors} errors")

# ============================================================================
# Output
# ============================================================================

# Only the design's own tree is written.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Every cell placed in the design has a layout; cells inside the SRAMs may
# be empty markers.
for index in output_top.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

output.write(gds_file)
print(f"stream: {gds_file} with {output.cells()} cells, {partition_name} from {partition_gds}")
