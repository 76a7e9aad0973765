# =============================================================================
# timer.tcl : router timer settings that the sign-off shares
# =============================================================================

# The router times the inputs of a gate that share one net as switching together, and
# OpenSTA times them one by one. On route-8 that made an AO332 on path bank 3's write
# data 5 ps slower than at sign-off.
set_joint_inputs 0
