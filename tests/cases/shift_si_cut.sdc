# Shift constraints that also cut the scan inputs of the tracker's flops
source constraints/rrm_shift.sdc
# Cut the scan inputs of the completion tracker.
set_false_path -to [get_pins u_tracker.*/SI]
