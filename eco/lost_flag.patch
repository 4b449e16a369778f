# Loss-of-lock flag, metal-only patch of release 1.2's routed top
#
# A "spare" line gives a spare cell the function in its last column, and
# wires each listed pin. "@INSTANCE/PIN" is the net on that pin in release
# 1.2's routed top, read before any change; any other name is a net of the
# patch. A "move" line takes one pin of the routed top off its net and onto
# a net of the patch. Pins not listed keep their nets: the spare flops keep
# their clock, scan enable, scan input and output (QN, on the chain). A
# "register" line names the register of the synthesized RTL that a spare
# flop stands for, by which the equivalence proof pairs them. Columns are
# separated by tabs.

# Lane 0 loss register, in its loop filter strip
spare	spare_01_OR2x2_0	A=@lane_logic[0].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/QN B=@remap6381/Y Y=lost_idle_0	lane 0 unlocked, loop off or core reset (lock count bit 3 low, or the lock detector's own clear)
spare	spare_01_NOR2x1_0	A=@lane_logic[0].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/D B=lost_idle_0 Y=lost_pulse_d_0	lane 0 lock ended by an error (bit 3 falls while enabled and out of reset)
spare	spare_01_SDFHx1_0	D=lost_pulse_d_0	lane 0 loss register, lock_lost

# Lane 1 loss register
spare	spare_03_NOR2x1_0	A=@lane_logic[1].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/QN B=@rebuffer2622/Y Y=lost_live_1	lane 1 locked and core out of reset
spare	spare_03_NAND2x1_0	A=lost_live_1 B=@lane_logic[1].u_loop_filter._3658_/Y Y=lost_idle_1	lane 1 unlocked, loop off or core reset
spare	spare_03_NOR2x1_1	A=@lane_logic[1].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/D B=lost_idle_1 Y=lost_pulse_d_1	lane 1 lock ended by an error
spare	spare_03_SDFHx1_0	D=lost_pulse_d_1	lane 1 loss register, lock_lost

# Lane 2 loss register
spare	spare_05_NOR2x1_0	A=@lane_logic[2].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/QN B=@rebuffer2116/Y Y=lost_live_2	lane 2 locked and core out of reset
spare	spare_05_NAND2x1_0	A=lost_live_2 B=@lane_logic[2].u_loop_filter._3656_/Y Y=lost_idle_2	lane 2 unlocked, loop off or core reset
spare	spare_05_NOR2x1_1	A=@lane_logic[2].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/D B=lost_idle_2 Y=lost_pulse_d_2	lane 2 lock ended by an error
spare	spare_05_SDFHx1_0	D=lost_pulse_d_2	lane 2 loss register, lock_lost

# Lane 3 loss register
spare	spare_07_NOR2x1_0	A=@lane_logic[3].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/QN B=@rebuffer3943/Y Y=lost_live_3	lane 3 locked and core out of reset
spare	spare_07_NAND2x1_0	A=lost_live_3 B=@lane_logic[3].u_loop_filter._3685_/Y Y=lost_idle_3	lane 3 unlocked, loop off or core reset
spare	spare_07_NOR2x1_1	A=@lane_logic[3].u_loop_filter.lock_count[3]$_SDFFE_PP0P_/D B=lost_idle_3 Y=lost_pulse_d_3	lane 3 lock ended by an error
spare	spare_07_SDFHx1_0	D=lost_pulse_d_3	lane 3 loss register, lock_lost

# Repeaters on the loss registers' outputs (inverted), along the loop
# filter strips to the control column
spare	spare_01_BUFx2_0	A=@spare_01_SDFHx1_0/QN Y=lost_pulse_0_q	lane 0 loss, driver beside its register
spare	spare_03_BUFx4_0	A=lost_pulse_0_q Y=lost_pulse_0_a	lane 0 loss, first repeater
spare	spare_05_BUFx4_0	A=lost_pulse_0_a Y=lost_pulse_0_b	lane 0 loss, second repeater
spare	spare_07_BUFx4_0	A=lost_pulse_0_b Y=lost_pulse_0_c	lane 0 loss, third repeater
spare	spare_03_BUFx2_0	A=@spare_03_SDFHx1_0/QN Y=lost_pulse_1_q	lane 1 loss, driver beside its register
spare	spare_05_BUFx2_0	A=lost_pulse_1_q Y=lost_pulse_1_a	lane 1 loss, first repeater
spare	spare_07_BUFx2_0	A=lost_pulse_1_a Y=lost_pulse_1_b	lane 1 loss, second repeater
spare	spare_06_BUFx4_0	A=@spare_05_SDFHx1_0/QN Y=lost_pulse_2_a	lane 2 loss, first repeater
spare	spare_08_BUFx4_0	A=lost_pulse_2_a Y=lost_pulse_2_b	lane 2 loss, second repeater
spare	spare_18_BUFx2_0	A=@spare_07_SDFHx1_0/QN Y=lost_pulse_3_a	lane 3 loss, repeater

# Status write and status and ID reads, beside the bridge
spare	spare_21_NOR2x1_1	A=@_4129_/Y B=@u_apb_bridge._0581_/Y Y=status_write	write strobe at word address 2
spare	spare_21_OR2x2_0	A=@_4128_/Y B=@u_apb_bridge._0581_/Y Y=status_idle	no access at word address 2
spare	spare_23_OR2x2_0	A=@_4128_/Y B=@u_apb_bridge._0627_/Y Y=id_idle	no access at word address 0

# LOST 0, its clear and its set
spare	spare_18_AND2x2_0	A=status_write B=@_4204_/Y Y=lost_clear_0	STATUS write with bit 4 set
spare	spare_18_NOR2x1_0	A=@spare_18_SDFHx1_0/QN B=lost_clear_0 Y=lost_keep_0	LOST 0 held and not cleared
spare	spare_18_INVx1_0	A=lost_keep_0 Y=lost_drop_0	LOST 0 neither held nor kept
spare	spare_18_AOI21x1_0	A1=lost_pulse_0_c A2=lost_drop_0 B=@rebuffer2130/Y Y=lost_d_0	LOST 0 next: (loss or kept) and core out of reset
spare	spare_18_SDFHx1_0	D=lost_d_0	LOST 0

# LOST 1
spare	spare_19_AND2x2_0	A=status_write B=@_4205_/Y Y=lost_clear_1	STATUS write with bit 5 set
spare	spare_19_NOR2x1_0	A=@spare_19_SDFHx1_0/QN B=lost_clear_1 Y=lost_keep_1	LOST 1 held and not cleared
spare	spare_19_INVx1_0	A=lost_keep_1 Y=lost_drop_1	LOST 1 neither held nor kept
spare	spare_19_AOI21x1_0	A1=lost_pulse_1_b A2=lost_drop_1 B=@rebuffer2129/Y Y=lost_d_1	LOST 1 next
spare	spare_19_SDFHx1_0	D=lost_d_1	LOST 1

# LOST 2
spare	spare_20_AND2x2_0	A=status_write B=@_4206_/Y Y=lost_clear_2	STATUS write with bit 6 set
spare	spare_20_NOR2x1_0	A=@spare_20_SDFHx1_0/QN B=lost_clear_2 Y=lost_keep_2	LOST 2 held and not cleared
spare	spare_20_INVx1_0	A=lost_keep_2 Y=lost_drop_2	LOST 2 neither held nor kept
spare	spare_20_AOI21x1_0	A1=lost_pulse_2_b A2=lost_drop_2 B=@rebuffer2129/Y Y=lost_d_2	LOST 2 next
spare	spare_20_SDFHx1_0	D=lost_d_2	LOST 2

# LOST 3
spare	spare_21_AND2x2_0	A=status_write B=@rebuffer2238/Y Y=lost_clear_3	STATUS write with bit 7 set
spare	spare_21_NOR2x1_0	A=@spare_21_SDFHx1_0/QN B=lost_clear_3 Y=lost_keep_3	LOST 3 held and not cleared
spare	spare_21_INVx1_0	A=lost_keep_3 Y=lost_drop_3	LOST 3 neither held nor kept
spare	spare_21_AOI21x1_0	A1=lost_pulse_3_a A2=lost_drop_3 B=@rebuffer2127/Y Y=lost_d_3	LOST 3 next
spare	spare_21_SDFHx1_0	D=lost_d_3	LOST 3

# Drivers of LOST 0 and LOST 1 towards the read data, 90 to 110 um away
spare	spare_18_BUFx4_0	A=@spare_18_SDFHx1_0/QN Y=lost_read_0	LOST 0 towards the read data
spare	spare_19_BUFx4_0	A=@spare_19_SDFHx1_0/QN Y=lost_read_1	LOST 1 towards the read data

# Read data bits 4 to 7 take LOST at word address 2, ahead of the bridge's
# read hold register
spare	spare_24_INVx1_0	A=@u_apb_bridge.read_hold[4]$_DFFE_PP_/D Y=read_low_4	read hold bit 4 next, inverted
spare	spare_24_OAI21x1_0	A1=status_idle A2=lost_read_0 B=read_low_4 Y=read_4	read hold bit 4 next, or LOST 0 at a status read
move	u_apb_bridge.read_hold[4]$_DFFE_PP_/D	read_4	read hold bit 4 takes the new term
spare	spare_24_NOR2x1_0	A=status_idle B=lost_read_1 Y=read_lost_5	LOST 1 at a status read
spare	spare_24_OR2x2_0	A=@u_apb_bridge.read_hold[5]$_DFFE_PP_/D B=read_lost_5 Y=read_5	read hold bit 5 next, or LOST 1 at a status read
move	u_apb_bridge.read_hold[5]$_DFFE_PP_/D	read_5	read hold bit 5 takes the new term
spare	spare_23_INVx1_0	A=@u_apb_bridge.read_hold[6]$_DFFE_PP_/D Y=read_low_6	read hold bit 6 next, inverted
spare	spare_23_OAI21x1_0	A1=status_idle A2=@spare_20_SDFHx1_0/QN B=read_low_6 Y=read_6	read hold bit 6 next, or LOST 2 at a status read
move	u_apb_bridge.read_hold[6]$_DFFE_PP_/D	read_6	read hold bit 6 takes the new term
spare	spare_21_INVx1_1	A=@u_apb_bridge.read_hold[7]$_DFFE_PP_/D Y=read_low_7	read hold bit 7 next, inverted
spare	spare_21_OAI21x1_0	A1=status_idle A2=@spare_21_SDFHx1_0/QN B=read_low_7 Y=read_7	read hold bit 7 next, or LOST 3 at a status read
move	u_apb_bridge.read_hold[7]$_DFFE_PP_/D	read_7	read hold bit 7 takes the new term

# ID bits 15:8 from 0x01 to 0x02
spare	spare_24_AND2x2_0	A=@u_apb_bridge.read_hold[8]$_DFFE_PP_/D B=id_idle Y=read_8	read hold bit 8 next, cleared at an ID read
move	u_apb_bridge.read_hold[8]$_DFFE_PP_/D	read_8	read hold bit 8 takes the new term
spare	spare_24_INVx1_1	A=@u_apb_bridge.read_hold[9]$_DFFE_PP_/D Y=read_low_9	read hold bit 9 next, inverted
spare	spare_24_NAND2x1_0	A=id_idle B=read_low_9 Y=read_9	read hold bit 9 next, set at an ID read
move	u_apb_bridge.read_hold[9]$_DFFE_PP_/D	read_9	read hold bit 9 takes the new term

# Hold on scan input 19, whose first register is lane 3's kp_product[0][16]
# beside spare group 08. The port budgets count from the hand-off's
# reference register, which release 1.3's layout moved to one whose clock is
# 6.2 ps earlier at FF; flat timing then missed hold on this path by 2.0 ps.
# A spare buffer between the hold buffer and the scan input adds its delay.
spare	spare_08_BUFx2_0	A=@lane_logic[3].u_loop_filter.kp_product[0][16]$_DFF_P_/SI Y=scan_in_19_held	scan input 19, hold delay
move	lane_logic[3].u_loop_filter.kp_product[0][16]$_DFF_P_/SI	scan_in_19_held	scan input 19's first register takes the delayed input

# Registers of the synthesized RTL that the spare flops stand for
register	spare_01_SDFHx1_0	lane_logic[0].u_loop_filter.lock_lost$_SDFF_PP0_	lane 0 loss register
register	spare_03_SDFHx1_0	lane_logic[1].u_loop_filter.lock_lost$_SDFF_PP0_	lane 1 loss register
register	spare_05_SDFHx1_0	lane_logic[2].u_loop_filter.lock_lost$_SDFF_PP0_	lane 2 loss register
register	spare_07_SDFHx1_0	lane_logic[3].u_loop_filter.lock_lost$_SDFF_PP0_	lane 3 loss register
register	spare_18_SDFHx1_0	u_regs.lost[0]$_SDFF_PP0_	LOST 0
register	spare_19_SDFHx1_0	u_regs.lost[1]$_SDFF_PP0_	LOST 1
register	spare_20_SDFHx1_0	u_regs.lost[2]$_SDFF_PP0_	LOST 2
register	spare_21_SDFHx1_0	u_regs.lost[3]$_SDFF_PP0_	LOST 3
