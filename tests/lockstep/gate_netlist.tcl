yosys -import

# CELLS AS LOGIC
# Liberty gives every logic cell its function. The clock gates have none there, so they
# stay boxes here and take their Verilog model in simulation.
read_liberty -ignore_miss_func $::env(SLOW_LIB)
read_liberty -lib $::env(SRAM_LIB)
read_verilog -lib tests/lockstep/clock_gate.v

# FLAT NETLIST
read_verilog $::env(LOCKSTEP_NETLIST)
hierarchy -top bicm
flatten -noscopeinfo
yosys rename bicm bicm_gate
select bicm_gate
write_verilog -noattr -selected $::env(LOCKSTEP_DIR)/bicm_gate.v
