set source $::env(VIEWS_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set_thread_count $::env(THREADS)
file mkdir $out

# LIBRARIES
# Cells at the corner's Liberty, the SRAMs at their typical view in every corner.
set cell_lib [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB_RUN)
read_db $source/final.odb

# PHYSICAL VIEWS
# The block uses every layer up to met5 across its whole outline, so each layer is blocked
# in full. Blocked shape by shape, the abstract came to 32 MB.
if {$step eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $out/bicm.lef
  set fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  write_verilog -remove_cells [concat $fillers sky130_fd_sc_hd__tapvpwrvgnd_1] $out/bicm.v
  # Taps stay in the powered netlist, since they tie the wells to the supplies.
  write_verilog -include_pwr_gnd -remove_cells $fillers $out/bicm_pwr.v
  exit
}

# PARASITICS
# ss and ff are the finishing stage's extraction. tt is extracted here with the nominal
# rules, the way the clock check does.
set spef $out/bicm_$corner.spef
if {$corner eq "tt"} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} elseif {![file exists $spef]} {
  file copy -force $source/final_[dict get {ss slow ff fast} $corner].spef $spef
}
read_spef $spef

# MODE CONSTRAINTS
set ::clock_tree_built 1
if {$step in {func shift}} {
  read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $step]
  write_sdc -no_timestamp $out/bicm_$step.sdc
  exit
}

# MODEL CONSTRAINTS
# The functional SDC without its driving cells. write_timing_model counts a port's driving
# cell into every arc from that port, and the chip's own driver is counted again at the top.
set channel [open $::env(SDC_FUNC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc $out/logs/model_func_$corner.sdc
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of the model SDC"
read_sdc $model_sdc
# Derates are left to the chip's own analysis.
unset_timing_derate

# An input with a slew at its port still has a driving cell, which the filter above missed.
set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0} { lappend driven [get_full_name $port] }
}
if {[llength $driven]} {
  error "views: [llength $driven] inputs still have a driving cell, for example [lindex $driven 0]"
}

# TIMING MODEL
report_clock_latency
puts "views: core mean arrival [mean_clock_arrival core] ns, cfg mean arrival [mean_clock_arrival cfg] ns"
set lib $out/bicm_$corner.lib
write_timing_model -library_name bicm_$corner -cell_name bicm $lib.new

# LIBERTY FIXES
# The model lists VDD and VSS as plain inputs, which a chip's tools would take for signals,
# so they are rewritten as supply pins at the corner's voltage. The cell's area line is
# also given the semicolon that Liberty syntax asks for.
set channel [open $lib.new]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([-\d.]+)} $text - voltage
set fixes [regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $name]
  incr fixes [regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
}
incr fixes [regsub {(\n\s*area\s*:\s*[\d.]+)\s*\n} $text "\\1;\n" text]
if {$fixes != 4} { error "views: $fixes of 4 Liberty fixes applied to $lib.new" }
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
file delete $lib.new
