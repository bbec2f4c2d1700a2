# Bank constraints with a line that matches nothing and outputs left
# without a delay

source constraints/ecmp_bank.sdc

# The port name is wrong on purpose.
set_false_path -from [get_ports no_such_port]

unset_output_delay [get_ports res_data*]
