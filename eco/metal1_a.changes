# ==============================================================================
# metal1_a.changes    Metal revision 1 of rev A
# ==============================================================================

# STATUS.TRIGGERED (u_sequencer.triggered's Q, _7746_) buffered in the centre
# channel of column b
disconnect spare_centre_b_buf_4_0 A
connect    spare_centre_b_buf_4_0 A _7746_
create_net metal1_triggered
connect    spare_centre_b_buf_4_0 X metal1_triggered

# FIRST in the centre channel of column c: decision[1]'s next value (net30264,
# TRIGGER with the core reset) where TRIGGERED is clear, else the tie's 0
disconnect spare_centre_c_mux2_1_0 A0
connect    spare_centre_c_mux2_1_0 A0 net30264
disconnect spare_centre_c_mux2_1_0 S
connect    spare_centre_c_mux2_1_0 S metal1_triggered
create_net metal1_first
connect    spare_centre_c_mux2_1_0 X metal1_first

# decision[14] from its tie to FIRST
disconnect u_sequencer.decision[14]$_DFF_P_ D
connect    u_sequencer.decision[14]$_DFF_P_ D metal1_first

# REVISION [24] from 0 to 1
retie u_regfile.u_metal_revision.g_bit[0].u_tie LO HI
