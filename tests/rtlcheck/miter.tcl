yosys -import

# RTL AS WRITTEN
# Only proc, flattening, memory mapping and the recoding below, so that no other
# optimisation stands between the source and the comparison. The kit's clock gate has no
# function in Liberty and stays a box.
read_liberty -lib $::env(SRAM_LIB)
read_verilog -lib tests/lockstep/clock_gate.v
read_slang --top bicm --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -top bicm
yosys proc
flatten -noscopeinfo
opt_clean

# STATE MACHINES
# Synthesis recodes these to one-hot, so the RTL side takes the same recoding and the
# names of the state bits agree. The recoding rests on Yosys here, and on the side-by-side
# run, which compares the RTL's state with the netlist's through the encoding.
setattr -set fsm_encoding {"none"} w:*
foreach state $::env(RTLCHECK_FSM) {
  opt_dff -nodffe -nosdff w:$state %ci1
  setattr -set fsm_encoding {"one-hot"} w:$state
}
fsm
opt_clean
memory -nomap
memory_map
opt_clean
splitnets
yosys rename bicm gold

# NETLIST
# Liberty gives every logic cell its function. It is read here, after the RTL's hierarchy
# pass, which would drop the cells that the RTL does not use.
read_liberty -ignore_miss_func $::env(SLOW_LIB)
read_verilog $::env(RTLCHECK_NETLIST)
flatten -noscopeinfo bicm
opt_clean bicm
yosys rename bicm gate

# FUNCTIONAL MODE
foreach side {gold gate} {
  yosys cd $side
  delete -port w:scan_en w:test_mode
  connect -set scan_en 1'b0
  connect -set test_mode 1'b0
  yosys cd
}
opt_clean

# MACROS AND CLOCK GATES AS PORTS
# Their inputs become compared outputs and their outputs shared inputs, as in any LEC.
# Clock-tree synthesis clones clock gates, which the RTL lacks. The clones are removed
# here, because the proof does not follow clocks, and the sign-off equiv check covers them.
delete gate/c:*_clone_*
foreach side {gold gate} {
  expose -evert $side/t:sky130_fd_sc_hd__sdlclkp_* $side/t:sky130_sram_2kbyte_1rw1r_32x512_8
}

# MITER
# An X of the RTL is set to 0. A proof that fails on such a bit is read from its trace.
setundef -zero -undriven
setundef -zero
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
setattr -unset init w:*
opt_clean
write_rtlil $::env(RTLCHECK_DIR)/miter.il
