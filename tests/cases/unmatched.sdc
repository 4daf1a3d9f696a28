# Functional constraints with one exception that matches no register

source [file join [file dirname [info script]] ../../constraints/rrm_func.sdc]

# Cut the path into a register that the netlist does not have.
set_false_path -to [get_pins no_such_register*/D]
