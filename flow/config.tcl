# FLOORPLAN
set core_utilization 0.44          ;# cells, taps and macros over the core
set core_aspect 1.3                ;# height over width
set core_margin 10.0               ;# die edge to core edge
# Outline fixed at RTL freeze: the figures that core_utilization, core_aspect and core_margin
# gave for the frozen netlist. Empty lists size the outline from the netlist again.
set die_area_um {0 0 2435.70 3160.64}      ;# 7,698,367 um2
set core_area_um {10.12 10.88 2425.58 3149.76} ;# 2,415.46 x 3,138.88 um, 7,581,839 um2

# MACROS
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_edge_gap 40.0            ;# column to core edge
set macro_halo 10.0                ;# keep-out for rows and cells round every macro
set west_column {u_fb0 N u_par_e FS u_par_o N u_fb1 FS}
set east_column {u_bank0 FS u_bank1 N u_bank2 FS u_bank3 N u_bank4 FS u_bank5 N}
set parity_channel 150.0           ;# between u_par_e and u_par_o, holds the bypass and XOR
set frame_buffer_channel 100.0     ;# between each frame buffer and its parity macro
set gcell_pitch 6.9                ;# global-route tile (15 met2 tracks)
set macro_top_offset 0.58          ;# macro top edges sit this far above a tile edge
set mouth_depth 30.0               ;# soft blockage at each channel's inner end

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pins_north {s_axil_* fs_strobe*}
set pins_south {test_mode scan_en scan_in* scan_out*}
set pins_west {w_* clk_core clk_cfg rst_core_n rst_cfg_n}
set pins_east {e_*}

# TAPS AND POWER
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14                ;# taps every 28 um in a row, staggered by row
set tap_area_fraction [expr {0.46 * 2.72 / (2 * 14 * 2.72)}]
set met4_stripe {1.6 56.0}         ;# width, pitch
set met5_strap {3.2 54.4}

# ROUTING
set min_routing_layer met1
set max_routing_layer met4
set clock_routing_layers met3-met4
set gr_adjustment {met1 0.1 met2 0.1 met3 0.1 met4 0.1}   ;# capacity held back from global routing
set route_threads 8                ;# detailed routing, fixed so that reruns route alike

# HOLD REPAIR
# The one cell that hold repair may use besides the buffers. It stays on the kept-from-use
# list for every other repair. On size-6a's tree, hold repair mended 70 endpoints with 70
# of these where it took 158 clkbuf_2 (hold-1).
set hold_cell sky130_fd_sc_hd__dlygate4sd3_1

# SCAN
set scan_chains 8

# PLACEMENT
# Sites kept free beside cells whose nitride poly cut leaves a notch under 0.27 um (npc.2)
# against some neighbours: conb_1 on both sides, and2_0 on its left (signoff-3, at 794.50,
# 2117.78 um, and2_0 left of o21ai_0).
set padded_cells {sky130_fd_sc_hd__conb_1 {1 1} sky130_fd_sc_hd__and2_0 {1 0}}
set place_density 0.30             ;# 0.45 converged too slowly in detailed routing (release-12)
set fanout_limit 200               ;# nets above this get a tree before timing-driven placement
set fanout_group 20
set fanout_buffer sky130_fd_sc_hd__buf_8
set port_buffer sky130_fd_sc_hd__buf_4
set macro_output_buffer sky130_fd_sc_hd__buf_4
