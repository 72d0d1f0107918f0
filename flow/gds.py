import os
import sys

import pya

build = os.environ["BUILD_DIR"]
top = os.environ["TOP"]
pdk = os.environ["PDK_ROOT"]
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ.get("SRAM_LEF_RUN", os.environ["SRAM_LEF"])]
layouts = [
    os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"),
    os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
]

# READER
# Every path is absolute: KLayout takes relative LEF paths from the DEF's folder, and a LEF
# it cannot find costs the signal vias with only a warning. The kit's layer map puts pins on
# datatype 16 with their labels on 5. Every macro is taken from the kit's GDS by its name, since
# the SRAM's LEF has no FOREIGN statement.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(pdk, "sky130A/libs.tech/klayout/tech/sky130A.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layouts
lefdef.macro_resolution_mode = 2
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
# Every instantiated cell must come with layout, and the DEF's vias must be there.
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no top cell {top} in {def_file}")
children = [layout.cell(index) for index in top_cell.each_child_cell()]
vias = [cell for cell in children if cell.name.startswith(lefdef.via_cellname_prefix)]
empty = sorted(cell.name for cell in children if cell.is_empty() and cell not in vias)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {empty[:5]}")
if not vias:
    sys.exit("gds: no via cells under the top cell")

# MACRO PLACES
# A DEF location is the lower-left corner of the placed outline. For the SRAM, which comes
# from its GDS by name without a FOREIGN statement, the reader puts a flipped (FS) instance
# below that corner instead: each instance is moved onto its outline, and checked after.
sram = layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8")
moved = 0
if sram is not None:
    for inst in list(top_cell.each_inst()):
        if inst.cell_index != sram.cell_index():
            continue
        corner = (inst.trans.disp.x, inst.trans.disp.y)
        box = inst.bbox()
        if (box.left, box.bottom) != corner:
            inst.transform(pya.Trans(corner[0] - box.left, corner[1] - box.bottom))
            moved += 1
        box = inst.bbox()
        if (box.left, box.bottom) != corner:
            sys.exit(f"gds: an SRAM instance stays off its DEF corner {corner}")
print(f"gds: {moved} SRAM instances moved onto their DEF outline")

layout.write(gds_file)
print(f"gds: {gds_file}, {top_cell.child_instances()} instances of {len(children)} cells, {len(vias)} of them vias")
