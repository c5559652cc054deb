# ==============================================================================
# metal1_b.changes    Metal revision 1 of rev B
# ==============================================================================

# STATUS.TRIGGERED (u_sequencer.triggered's Q after its buffer, net31754)
# buffered at the decision cluster
disconnect spare_decision_buf_4_0 A
connect    spare_decision_buf_4_0 A net31754
create_net metal1_triggered
connect    spare_decision_buf_4_0 X metal1_triggered

# FIRST at the output cluster: decision[1]'s next value (net29291, TRIGGER with
# the core reset) where TRIGGERED is clear, else the tie's 0
disconnect spare_output_mux2_1_0 A0
connect    spare_output_mux2_1_0 A0 net29291
disconnect spare_output_mux2_1_0 S
connect    spare_output_mux2_1_0 S metal1_triggered
create_net metal1_first
connect    spare_output_mux2_1_0 X metal1_first

# decision[14] from its tie, which also holds decision[15], to FIRST
disconnect u_sequencer.decision[14]$_DFF_P_ D
connect    u_sequencer.decision[14]$_DFF_P_ D metal1_first

# REVISION [24] from 0 to 1
retie u_regfile.u_metal_revision.g_bit[0].u_tie LO HI
