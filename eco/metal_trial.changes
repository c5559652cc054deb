# ==============================================================================
# metal_trial.changes    Trial metal change, metal revision 1 of rev A
# ==============================================================================

# REVISION[24] from 0 to 1
retie u_regfile.u_metal_revision.g_bit[0].u_tie LO HI
