# A1 change 1: overlay code rounded to nearest

change change1_rounding

# Add the guard bit to the truncated code
# The D net of each code flip-flop in A0 is the truncated code bit t[i], saturation included. The gates come
# from the spare group beside the quantizer.
# The guard bit de_value[0] has no load in the A0 quantizer, and its register stands at the pooling unit, about
# 400 um from the spare group. Driven whole from the register, that branch took the net to 109 fF against the
# flip-flop's 102.5 fF (A1 layout of 46fabb3), and rerouted it broke the met3 side-area limit at a pooling-unit
# load (ratio 2,624, trial on the final A0 of c90fa01). A spare AND2 with both inputs on the wire repeats it two
# thirds of the way to the group, with the spare diode of its cluster at its inputs; with the relay halfway, the
# relay's output broke the met2 limit at the group (ratio 435).
gate round_relay and2_1 {A @u_diff/de_value[0]$_DFF_P_/Q B @u_diff/de_value[0]$_DFF_P_/Q X round_guard} {u_diff/de_value[0]$_DFF_P_ u_diff/code[0]$_SDFF_PP1_ u_diff/code[0]$_SDFF_PP1_}
# The diode is taken nearest to the relay itself: taken nearest to the relay's own anchor, it was the diode of the
# next cluster, 103 um from the relay, on the A0 final of a0e869c, and the guard bit broke the met3 side area limit
# at the relay's input (ratio 428 against 400).
gate round_relay_diode diode_2 {DIODE @u_diff/de_value[0]$_DFF_P_/Q} round_relay
gate round_sum0 spare_quantizer_xor2_* {A @u_diff/code[0]$_SDFF_PP1_/D B round_guard X round_sum0}
gate round_carry1 spare_quantizer_and2_* {A @u_diff/code[0]$_SDFF_PP1_/D B round_guard X round_carry1}
gate round_sum1 spare_quantizer_xor2_* {A @u_diff/code[1]$_SDFF_PP1_/D B round_carry1 X round_sum1}
gate round_carry2 spare_quantizer_and2_* {A @u_diff/code[1]$_SDFF_PP1_/D B round_carry1 X round_carry2}
gate round_sum2 spare_quantizer_xor2_* {A @u_diff/code[2]$_SDFF_PP1_/D B round_carry2 X round_sum2}
gate round_carry3 spare_quantizer_and2_* {A @u_diff/code[2]$_SDFF_PP1_/D B round_carry2 X round_carry3}
gate round_sum3 spare_quantizer_xor2_* {A @u_diff/code[3]$_SDFF_PP1_/D B round_carry3 X round_sum3}
gate round_carry4 spare_quantizer_and2_* {A @u_diff/code[3]$_SDFF_PP1_/D B round_carry3 X round_carry4}
gate round_sum4 spare_quantizer_xor2_* {A @u_diff/code[4]$_SDFF_PP1_/D B round_carry4 X round_sum4}
gate round_carry5 spare_quantizer_and2_* {A @u_diff/code[4]$_SDFF_PP1_/D B round_carry4 X round_carry5}
gate round_sum5 spare_quantizer_xor2_* {A @u_diff/code[5]$_SDFF_PP1_/D B round_carry5 X round_sum5}
gate round_carry6 spare_quantizer_and2_* {A @u_diff/code[5]$_SDFF_PP1_/D B round_carry5 X round_carry6}
gate round_sum6 spare_quantizer_xor2_* {A @u_diff/code[6]$_SDFF_PP1_/D B round_carry6 X round_sum6}
gate round_carry7 spare_quantizer_and2_* {A @u_diff/code[6]$_SDFF_PP1_/D B round_carry6 X round_carry7}
gate round_sum7 spare_quantizer_xor2_* {A @u_diff/code[7]$_SDFF_PP1_/D B round_carry7 X round_sum7}
gate round_carry8 spare_quantizer_and2_* {A @u_diff/code[7]$_SDFF_PP1_/D B round_carry7 X round_carry8}

# Force 255 on a carry out of the top bit
gate round_code0 spare_quantizer_or2_* {A round_sum0 B round_carry8 X round_code0}
gate round_code1 spare_quantizer_or2_* {A round_sum1 B round_carry8 X round_code1}
gate round_code2 spare_quantizer_or2_* {A round_sum2 B round_carry8 X round_code2}
gate round_code3 spare_quantizer_or2_* {A round_sum3 B round_carry8 X round_code3}
gate round_code4 spare_quantizer_or2_* {A round_sum4 B round_carry8 X round_code4}
gate round_code5 spare_quantizer_or2_* {A round_sum5 B round_carry8 X round_code5}
gate round_code6 spare_quantizer_or2_* {A round_sum6 B round_carry8 X round_code6}
gate round_code7 spare_quantizer_or2_* {A round_sum7 B round_carry8 X round_code7}

# Load the rounded code
tap u_diff/code[0]$_SDFF_PP1_ D round_code0
tap u_diff/code[1]$_SDFF_PP1_ D round_code1
tap u_diff/code[2]$_SDFF_PP1_ D round_code2
tap u_diff/code[3]$_SDFF_PP1_ D round_code3
tap u_diff/code[4]$_SDFF_PP1_ D round_code4
tap u_diff/code[5]$_SDFF_PP1_ D round_code5
tap u_diff/code[6]$_SDFF_PP1_ D round_code6
tap u_diff/code[7]$_SDFF_PP1_ D round_code7
