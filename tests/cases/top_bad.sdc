# Top constraints with a line that matches nothing and result outputs left
# without a delay

source constraints/ecmp_resolver.sdc

# The port name is wrong on purpose.
set_false_path -from [get_ports no_such_port]

unset_output_delay [get_ports res_data*]
