source $::env(FLOW_DIR)/common.tcl
load_checkpoint floorplan
# The cells that synthesis may not use stay out of repair too (route-3 had probe and delay cells).
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# PINS
# A first placement without the pins lets them move to their cells, within their sides.
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/pins.tcl
elapsed pins
source $::env(FLOW_DIR)/fanout.tcl
elapsed "fanout trees"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
elapsed "global placement"
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
elapsed repair
estimate_parasitics -placement
report_design_area

# LEGALIZATION
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# Legalization moves repair buffers away from the macro pins they were put beside, so
# repair runs again on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
# New buffers join the supply nets.
global_connect
elapsed legalization

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
write_db $build/place.odb
