# Netlist edits of the pause revision on the base, read by scripts/eco_cones.py (on the
# synthesized netlist) and flow/eco_pause.tcl (on the routed database).
#
#   spare INSTANCE MASTER PIN=SOURCE ... PIN=NET   reconnects a spare cell, a new net on each output
#   rename INSTANCE NAME
#   move INSTANCE/PIN SOURCE DRIVER                moves an input that reads DRIVER
#   keep DRIVER INSTANCE/PIN ...                   readers of DRIVER that stay on it
#   readers DRIVER SOURCE                          moves every reader of DRIVER but the cells
#                                                  of this list and scan data pins
#
# A driver is an output pin, read through any buffers. Once a driver is named in a move, every
# reader of it must be moved or kept. A source is net:NAME (a net of this list), pin:INSTANCE/PIN
# (the net on that pin) or port:NAME (an input port, after its port buffer where it has one).

# PAUSE REGISTER
# The spare flop beside the pin. No reset net runs near the pin, so its reset branches off
# the cell writer's leaf of the core reset (second_pending's), about 860 um west, through
# the writer group's spare buf_8. The drain's leaf, about 450 um west, is nearer but has no
# spare beside it, and the flop hung on it directly took it to the 0.75 ns slew limit at ss
# in the placement estimate. Hung on the bank flags' leaf directly, the branch took that
# leaf over the limit at ss in signoff-pause-2 (26 pins up to 0.91 ns).
spare spare_writer_15 sky130_fd_sc_hd__buf_8 A=pin:u_cil.u_writer.second_pending_reg/RESET_B X=pause_reset
# The pin's data path takes five spares as a delay, for hold at ff against the flop's
# clock leaf. Three left -0.005 ns at ff with sign-off's port driver and derates
# (signoff-pause-2, eco-pause-2 layout). The fourth and fifth are a NOR2 and a NAND2 with
# both inputs on one net, an inverter pair.
spare spare_pause_14 sky130_fd_sc_hd__buf_4 A=port:e_pause X=pause_delay_1
spare spare_pause_4 sky130_fd_sc_hd__inv_2 A=net:pause_delay_1 Y=pause_delay_2
spare spare_pause_5 sky130_fd_sc_hd__inv_2 A=net:pause_delay_2 Y=pause_delay_3
spare spare_pause_1 sky130_fd_sc_hd__nor2_2 A=net:pause_delay_3 B=net:pause_delay_3 Y=pause_delay_4
spare spare_pause_0 sky130_fd_sc_hd__nand2_2 A=net:pause_delay_4 B=net:pause_delay_4 Y=pause_delay_5
spare spare_pause_flop_0 sky130_fd_sc_hd__sdfrtp_1 CLK=port:clk_core D=net:pause_delay_5 RESET_B=net:pause_reset Q=pause_pin
rename spare_pause_flop_0 pause_pin_reg

# REPEATERS TO BOTH UNITS
# The first sits beside the flop, which alone would reach a slew of 0.96 ns at ss on the
# 310 um to the next in the placement estimate. The line's repeaters are 310 to 345 um apart.
spare spare_pause_15 sky130_fd_sc_hd__buf_8 A=net:pause_pin X=pause_repeat_0
spare spare_path_1 sky130_fd_sc_hd__buf_8 A=net:pause_repeat_0 X=pause_repeat_1
spare spare_path_2 sky130_fd_sc_hd__buf_8 A=net:pause_repeat_1 X=pause_repeat_2
spare spare_path_3 sky130_fd_sc_hd__buf_8 A=net:pause_repeat_2 X=pause_repeat_3
spare spare_path_4 sky130_fd_sc_hd__buf_8 A=net:pause_repeat_3 X=pause_repeat_4

# CELL WRITER
# cell_hold, the inverse of the pause revision's cell_advance, replaces second_pending
# wherever the base reads second_pending as the inverse of cell_advance.
spare spare_writer_3 sky130_fd_sc_hd__or2_2 A=pin:u_cil.u_writer.second_pending_reg/Q B=net:pause_repeat_2 X=u_cil.u_writer.cell_hold
move _29581_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _28759_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29671_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29673_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29677_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29690_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q

# second_pending in its own role: the operation select, issue_valid and its own set
keep u_cil.u_writer.second_pending_reg/Q _28465_/S _28467_/S _28469_/S _28627_/B1 _28628_/A2 _28640_/A _28641_/A2
keep u_cil.u_writer.second_pending_reg/Q _28631_/S _28632_/S _28633_/S _28635_/S _28636_/S _28637_/S _28638_/S
keep u_cil.u_writer.second_pending_reg/Q _28639_/S _28642_/S _28643_/S _28644_/S _28645_/S _28646_/S _28648_/S
keep u_cil.u_writer.second_pending_reg/Q _28649_/S _28650_/S _28651_/S _28652_/S _28653_/S _28654_/S _28655_/S
keep u_cil.u_writer.second_pending_reg/Q _28656_/S _28657_/S _29652_/A _29693_/B _29694_/A _29735_/B1 _29736_/A1

# stage4_valid where it enters issue_valid and the set of second_pending
spare spare_writer_4 sky130_fd_sc_hd__inv_2 A=net:pause_repeat_2 Y=u_cil.u_writer.pause_n
spare spare_writer_2 sky130_fd_sc_hd__and2_2 A=pin:u_cil.u_writer.stage4_valid_reg/Q B=net:u_cil.u_writer.pause_n X=u_cil.u_writer.stage4_issue
move _29652_/B net:u_cil.u_writer.stage4_issue u_cil.u_writer.stage4_valid_reg/Q
move _29693_/C_N net:u_cil.u_writer.stage4_issue u_cil.u_writer.stage4_valid_reg/Q
keep u_cil.u_writer.stage4_valid_reg/Q _29690_/A1

# PARITY ACCUMULATOR
spare spare_entry_3 sky130_fd_sc_hd__or2_2 A=pin:u_ldpc.window_count[0]_reg/Q B=pin:u_ldpc.window_count[1]_reg/Q X=u_ldpc.window_low
spare spare_entry_10 sky130_fd_sc_hd__nor3_2 A=net:u_ldpc.window_low B=pin:u_ldpc.window_count[2]_reg/Q C=pin:u_ldpc.window_count[3]_reg/Q Y=u_ldpc.window_first
spare spare_entry_0 sky130_fd_sc_hd__nand2_2 A=net:pause_repeat_4 B=net:u_ldpc.window_first Y=u_ldpc.window_open
spare spare_entry_2 sky130_fd_sc_hd__and2_2 A=pin:u_ldpc.entry_advance_reg/Q B=net:u_ldpc.window_open X=u_ldpc.window_issue
readers u_ldpc.entry_advance_reg/Q net:u_ldpc.window_issue
