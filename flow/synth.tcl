yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set liberty $::env(SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# READ
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_liberty -overwrite -setattr liberty_cell -lib $::env(SRAM_LIB)
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNITS
# read_slang names each instance's module TYPE$top.PATH. The children of the top are kept
# as units until the cell count is taken, everything below them is folded in.
tee -q -o $out/synth_modules.txt select -list-mod =* =A:blackbox %d
set units {}
foreach module [split [string trim [read [open $out/synth_modules.txt]]] "\n"] {
  if {[regexp "^\[^\$\]+\\\$$top\\.(\[^.\]+)\$" $module -> instance]} {
    setattr -mod -set keep_hierarchy 1 $module
    lappend units $module
  }
}

# REGISTER NAMES
# Each register is cut into single-bit flops and named after the bit it holds, in the
# module that writes it, so that flattening cannot give a flop the name of a port it drives.
# Enables and resets are folded in first, since opt_dff gives new names to the flops it
# rebuilds.
opt -keepdc
simplemap {t:$*dff*}
yosys rename -wire -suffix _reg {t:$_*DFF*}

# GENERIC SYNTHESIS
# The steps of Yosys's synth script, less its FSM pass, which would recode the LDPC state
# machines to one-hot. Every opt runs with -keepdc, so that a flop keeps its unknown start
# value. opt_merge then never folds two registers into one, and opt_dff never ties a
# register without reset to the one value it is ever written.
# Carry chains map to a Kogge-Stone prefix tree, since a ripple carry costs about 0.9 ns a
# bit at the slow corner.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
check
opt_clean -purge

# CLOCK GATES
# SCE is tied low here and moved to scan_en when the flops are swapped for scan flops.
if {$::env(CLOCK_GATES)} {
  clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
}

# FLOPS
# Flops made after flattening (memories mapped to flops, enables found late) are named
# after the net they drive.
tee -q -o $out/synth_unnamed_flops.txt select -list {t:$_*DFF*} {n:$*} %i
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use
opt

# COMBINATIONAL MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -liberty $liberty {*}$dont_use -constr $out/abc.constr -D $::env(ABC_DELAY_PS)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -mapped -assert

# CELL COUNT PER UNIT
tee -q -o $out/synth_stat.json stat -json -liberty $liberty

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out/synth_flat.json stat -json -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
