source constraints/ple_core_func.sdc

# A hold exception to a register that does not exist, which the check must reject.
set_false_path -hold -to [get_pins u_host/no_such_register/D]
