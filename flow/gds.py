import os

import pya


# KLayout's script runner (klayout -zz -r) ends with status 0 and prints nothing on
# sys.exit with a message: a DEF with an unplaced SRAM streamed no GDS and passed. An
# exception ends it with status 1 and its message.
def fail(message):
    raise RuntimeError(message)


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
# KLayout takes relative LEF paths from the DEF's folder, and a LEF it cannot find costs
# the signal vias with only a warning, so the technology and cell LEFs are given by absolute
# path. The SRAM's LEF is taken as given: the Makefile's path is relative and is not found
# from the DEF's folder, and the macro places below hold whether it is found or not. The
# kit's layer map puts pins on datatype 16 with their labels on 5. Every macro is taken from
# the kit's GDS by its name, since the SRAM's LEF has no FOREIGN statement.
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
# The reader gives each instance its DEF name as a property (key 1 by default), which the
# SRAM match below reads and the GDS keeps.
instance_key = lefdef.instance_property_name
if instance_key is None:
    fail("gds: the DEF reader attaches no instance names")

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
# Every instantiated cell must come with layout, and the DEF's vias must be there.
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"gds: no top cell {top} in {def_file}")
children = [layout.cell(index) for index in top_cell.each_child_cell()]
vias = [cell for cell in children if cell.name.startswith(lefdef.via_cellname_prefix)]
empty = sorted(cell.name for cell in children if cell.is_empty() and cell not in vias)
if empty:
    fail(f"gds: {len(empty)} cells without layout, first {empty[:5]}")
if not vias:
    fail("gds: no via cells under the top cell")

# MACRO PLACES
# A DEF location is the lower-left corner of the placed outline, whatever the orientation.
# The SRAM comes from its GDS by name, since its LEF has no FOREIGN statement. Where KLayout
# finds the SRAM's LEF, it places the instance on its outline; where it does not, it puts a
# flipped (FS) instance below that corner. So each SRAM instance's corner is read from the
# DEF's COMPONENTS section by instance name, and an instance whose outline is elsewhere is
# moved onto it, and checked after. Signoff-21's lvs failed on the former rule, which took
# the corner from the instance's own displacement and so moved five flipped SRAMs off
# their places when the LEF was found.
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"
corners = {}
scale = None
in_components = False
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            scale = layout.dbu * float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"] and len(words) > 2 and words[2] == sram_name:
            if "(" not in words:
                fail(f"gds: no location on the DEF line of {words[1]}")
            at = words.index("(")
            corners[words[1]] = (int(words[at + 1]), int(words[at + 2]))
if scale is None:
    fail(f"gds: no UNITS DISTANCE line in {def_file}")
sram = layout.cell(sram_name)
moved = 0
placed = 0
if sram is not None:
    for inst in list(top_cell.each_inst()):
        if inst.cell_index != sram.cell_index():
            continue
        name = inst.property(instance_key)
        if name not in corners:
            fail(f"gds: SRAM instance {name} is not in the DEF's COMPONENTS")
        corner = tuple(round(value / scale) for value in corners[name])
        box = inst.bbox()
        if (box.left, box.bottom) != corner:
            inst.transform(pya.Trans(corner[0] - box.left, corner[1] - box.bottom))
            moved += 1
        box = inst.bbox()
        if (box.left, box.bottom) != corner:
            fail(f"gds: SRAM instance {name} stays off its DEF corner {corner}")
        placed += 1
if placed != len(corners):
    fail(f"gds: {placed} SRAM instances in the layout, {len(corners)} in the DEF")
print(f"gds: {placed} SRAM instances on their DEF outline, {moved} of them moved there")

layout.write(gds_file)
print(f"gds: {gds_file}, {top_cell.child_instances()} instances of {len(children)} cells, {len(vias)} of them vias")
