# Bank partition interface and derates

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top registers every bank-bound signal in a flop beside the bank, and every
# bank output leaves from a flop, so each side of a boundary path gets half the period.
set budget [expr {0.5 * $clock_period}]

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# request
set_input_delay {*}$outside -max $budget [get_ports {req_valid req_group* req_slice* req_offset* req_tag* req_bad}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_group* req_slice* req_offset* req_tag* req_bad}]
set_output_delay {*}$outside -max $budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# result
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max $budget [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# miss
set_output_delay {*}$outside -max $budget [get_ports {miss_valid miss_key* miss_entry*}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_key* miss_entry*}]
set_input_delay {*}$outside -max $budget [get_ports miss_credit]
set_input_delay {*}$outside -min 0 [get_ports miss_credit]

# fill
set_input_delay {*}$outside -max $budget [get_ports {fill_valid fill_entry* fill_error fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_entry* fill_error fill_data*}]
set_output_delay {*}$outside -max $budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# command
set_input_delay {*}$outside -max $budget [get_ports {inv_valid inv_all inv_group*}]
set_input_delay {*}$outside -min 0 [get_ports {inv_valid inv_all inv_group*}]
set_output_delay {*}$outside -max $budget [get_ports inv_done]
set_output_delay {*}$outside -min 0 [get_ports inv_done]

# test
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their cell delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
