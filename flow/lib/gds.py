import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_path = os.environ["INPUT_DEF"]
gds_path = os.environ["OUTPUT_GDS"]
partition_lefs = [os.path.abspath(path) for path in os.environ.get("PARTITION_LEFS", "").split()]
partition_gds = [os.path.abspath(path) for path in os.environ.get("PARTITION_GDS", "").split()]

with open(def_path) as def_file:
    def_text = def_file.read()
design = re.search(r"^DESIGN\s+(\S+)", def_text, re.M).group(1)
srams = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", def_text)))

# DEF READING
# The platform's technology file gives the layer map. LEF files are named
# with their full paths, so that no via or cell depends on where the DEF
# lies; outlines, blockages and regions stay out of the GDS.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + [os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef") for sram in srams] + partition_lefs
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_path, options)

# CELL LAYOUTS
# Each cell of the DEF is replaced by its layout: the kit's cells, the SRAMs
# and the partitions. Cells that a layout brings along again are overwritten
# with equal copies.
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] \
    + [os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in srams] + partition_gds
provided = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in sources:
    names = db.Layout()
    names.read(source)
    provided |= {cell.name for cell in names.each_cell()}
    layout.read(source, merge)

masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0], re.M))
missing = sorted(masters - provided)
if missing:
    sys.exit(f"no layout for {len(missing)} cells of the DEF: {', '.join(missing[:10])}")

# The SRAMs' layouts hold placeholder cells of their bit kit, which are empty
# by design; any other empty cell is a fault.
top = layout.cell(design)
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", layout.cell(index).name)]
if empty:
    sys.exit(f"empty cells in the layout: {', '.join(sorted(empty)[:10])}")

# Without time stamps a rebuilt layout is byte for byte the same.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_path, save)
print(f"{gds_path}: {design}, {len(top.called_cells())} cells below it, {len(srams)} SRAM masters, {len(partition_gds)} partition layouts")
