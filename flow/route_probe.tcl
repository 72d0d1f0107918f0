source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(PROBE_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_thread_count $route_threads
detailed_route -output_drc $::env(PROBE_DRC).try -verbose 1
