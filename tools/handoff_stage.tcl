# Stage wrapper for the hand-off timing views. The sign-off's timer times the inputs
# of a gate that carry one signal one by one, so these sessions do too.
set_joint_inputs 0
source tools/pnr_stage.tcl
