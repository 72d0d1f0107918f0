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
move _29451_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _28551_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29541_/A net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29543_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29547_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q
move _29560_/S net:u_cil.u_writer.cell_hold u_cil.u_writer.second_pending_reg/Q

# second_pending in its own role: the operation select, issue_valid and its own set
keep u_cil.u_writer.second_pending_reg/Q _28253_/S _28255_/S _28257_/S _28414_/B1 _28415_/A2 _28427_/A _28428_/A2
keep u_cil.u_writer.second_pending_reg/Q _28418_/S _28419_/S _28420_/S _28422_/S _28423_/S _28424_/S _28425_/S
keep u_cil.u_writer.second_pending_reg/Q _28426_/S _28429_/S _28430_/S _28431_/S _28432_/S _28433_/S _28435_/S
keep u_cil.u_writer.second_pending_reg/Q _28436_/S _28437_/S _28438_/S _28439_/S _28440_/S _28441_/S _28442_/S
keep u_cil.u_writer.second_pending_reg/Q _28443_/S _28444_/S _29522_/A _29563_/B _29564_/A _29602_/B1 _29603_/A1

# stage4_valid where it enters issue_valid and the set of second_pending
spare spare_writer_4 sky130_fd_sc_hd__inv_2 A=net:pause_repeat_2 Y=u_cil.u_writer.pause_n
spare spare_writer_2 sky130_fd_sc_hd__and2_2 A=pin:u_cil.u_writer.stage4_valid_reg/Q B=net:u_cil.u_writer.pause_n X=u_cil.u_writer.stage4_issue
move _29522_/B net:u_cil.u_writer.stage4_issue u_cil.u_writer.stage4_valid_reg/Q
move _29563_/C_N net:u_cil.u_writer.stage4_issue u_cil.u_writer.stage4_valid_reg/Q
keep u_cil.u_writer.stage4_valid_reg/Q _29560_/A1

# PARITY ACCUMULATOR
spare spare_entry_3 sky130_fd_sc_hd__or2_2 A=pin:u_ldpc.window_count[0]_reg/Q B=pin:u_ldpc.window_count[1]_reg/Q X=u_ldpc.window_low
spare spare_entry_10 sky130_fd_sc_hd__nor3_2 A=net:u_ldpc.window_low B=pin:u_ldpc.window_count[2]_reg/Q C=pin:u_ldpc.window_count[3]_reg/Q Y=u_ldpc.window_first
spare spare_entry_0 sky130_fd_sc_hd__nand2_2 A=net:pause_repeat_4 B=net:u_ldpc.window_first Y=u_ldpc.window_open
spare spare_entry_2 sky130_fd_sc_hd__and2_2 A=pin:u_ldpc.entry_advance_reg/Q B=net:u_ldpc.window_open X=u_ldpc.window_issue
readers u_ldpc.entry_advance_reg/Q net:u_ldpc.window_issue
