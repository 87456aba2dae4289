# A1 change 2: sticky tile sum saturation flag in STATUS bit 4

change change2_saturation

# Cells named _NNNN_ are synthesis names of the A0 netlist and follow the RTL: after an RTL change each is found
# again as the cell whose output has the same truth table over the same register outputs.

# Take a spare flip-flop beside the STATUS register
# The flag needs no reset pin, because the synchronized core reset gates its input.
gate sum_flag spare_*_flop {D sum_next Q sum_saturated} u_regs/status[3]$_DFF_PN0_
clock sum_flag u_regs/status[3]$_DFF_PN0_
gate sum_flag_diode diode_2 {DIODE sum_saturated} u_regs/status[3]$_DFF_PN0_

# Clear on a STATUS write with bit 4 set
# The strobe is the performed STATUS write that clears bits 0 to 3 in A0, and cv_wdata is the held write data.
gate sum_clear_n nand2_1 {A @u_regs/_1243_/Y B @u_regs/cv_wdata[4]$_DFF_P_/Q Y sum_clear_n}
gate sum_hold and2_1 {A sum_saturated B sum_clear_n X sum_hold} u_regs/status[3]$_DFF_PN0_

# Repeat the saturation pulse on its way to the register block
# The pulse crosses about 1.2 mm of the die from the pooling unit. Spare AND2 cells with both inputs on the wire
# repeat it at the pooling unit, at each quarter and at the register block, for the slew at the slow corner and
# the antenna ratios, and each relay after the first takes a diode at its inputs. With one relay at the midpoint, trials failed the met3
# side area ratio of the far OR input and the slew of the flip-flop output.
gate sum_relay1 and2_1 {A @u_pool/acc_saturated$_DFF_PN0_/Q B @u_pool/acc_saturated$_DFF_PN0_/Q X sum_relay1} u_pool/acc_saturated$_DFF_PN0_
gate sum_relay_diode2 diode_2 {DIODE sum_relay1} {u_pool/acc_saturated$_DFF_PN0_ u_pool/acc_saturated$_DFF_PN0_ u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay2 and2_1 {A sum_relay1 B sum_relay1 X sum_relay2} {u_pool/acc_saturated$_DFF_PN0_ u_pool/acc_saturated$_DFF_PN0_ u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay_diode3 diode_2 {DIODE sum_relay2} {u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay3 and2_1 {A sum_relay2 B sum_relay2 X sum_relay3} {u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay_diode4 diode_2 {DIODE sum_relay3} {u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay4 and2_1 {A sum_relay3 B sum_relay3 X sum_relay4} {u_pool/acc_saturated$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_ u_regs/status[3]$_DFF_PN0_}
gate sum_relay_diode5 diode_2 {DIODE sum_relay4} u_regs/status[3]$_DFF_PN0_
gate sum_relay5 and2_1 {A sum_relay4 B sum_relay4 X sum_relay5} u_regs/status[3]$_DFF_PN0_

# Let a new saturation win over the clear, and clear the flag during the core reset
# The reset is taken from frame_count[27], whose branch of the synchronized core reset has 12 pins. The branch of
# the STATUS register itself has 69, and the ECO reroutes a net whole when it gains a pin: rerouted, that net came
# back open at u_regs/commit_request_seen/RESET_B with no router marker (A1 layouts of 5c07d0d and 46fabb3), while
# the 12-pin branch rerouted clean (sign-off's LVS and routing checks, trial on the final A0 of c90fa01).
gate sum_set or2_1 {A sum_relay5 B sum_hold X sum_set} u_regs/status[3]$_DFF_PN0_
gate sum_reset and2_1 {A @u_regs/frame_count[27]$_DFFE_PN0P_/RESET_B B sum_set X sum_next} u_regs/status[3]$_DFF_PN0_

# Protect the AND input on the set net
# On the final A0 of the 1.1 flow the spares of this cluster stand farther apart, and the set net broke the met3
# side area ratio at the AND input (789 against 400).
gate sum_set_diode diode_2 {DIODE sum_set} u_regs/status[3]$_DFF_PN0_

# Read the flag as STATUS bit 4
# The inverter output is the A0 decode of the STATUS address, active low. The OR takes the place of the gate that drives
# bit 4 of the core read data ahead of the curve read select, so the holding register still loads curve data alone
# on a curve read.
gate sum_saturated_n inv_1 {A sum_saturated Y sum_saturated_n}
gate sum_read nor2_1 {A sum_saturated_n B @u_regs/_1226_/Y Y sum_read}
tap u_regs/_1469_ Y core_read4
gate sum_read_or or2_1 {A core_read4 B sum_read X @u_regs/_1469_/Y}

# Add the enabled flag to the interrupt level
gate sum_irq and2_1 {A sum_saturated B @u_regs/irq_enable[4]$_DFFE_PN0P_/Q X sum_irq}
gate sum_irq_or or2_1 {A @u_regs/irq_level$_DFF_PN0_/D B sum_irq X sum_irq_level}

# Protect the interrupt AND's input on the flag net, with the diode of the AND's own cluster
# On the A0 finals of 8f4d5bf and 1a1d40f the flag's branch to that input broke the met1 side area ratio (565 and
# 553 against 400), and on the second a diode from the next cluster, 130 um away, did not mend it. The interrupt
# net takes that diode instead.
gate sum_flag_irq_diode diode_2 {DIODE sum_saturated} u_regs/irq_level$_DFF_PN0_
gate sum_irq_diode diode_2 {DIODE sum_irq} u_regs/irq_level$_DFF_PN0_
# Protect the interrupt OR's input on the A0 interrupt level, with the free diode nearest to the OR
# On the A0 final of a0e869c that branch, 110 um from its driver, broke the met3 side area limit at the OR's input
# (ratio 1,279 against 400); the OR's own cluster has no diode left.
gate sum_level_diode diode_2 {DIODE @u_regs/irq_level$_DFF_PN0_/D} sum_irq_or
tap u_regs/irq_level$_DFF_PN0_ D sum_irq_level
