# ----------------------------------------------------------------------------
# shift_port_shift.sdc  Stand-in partition, shift mode with hold exceptions
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside 300 [get_ports data_in]
set_output_delay {*}$outside 300 [get_ports data_out]

# Judged by the shift select script
set_false_path -hold -to [get_pins {u_sync.first_stage*/D}]
set_false_path -hold -from [get_ports data_in] -to [get_pins {u_sync.second_stage*/D}]

# Ends on no D pin, so only named in a note
set_false_path -hold -to [get_ports data_out]

# Setup only, so not judged
set_false_path -setup -to [get_pins {u_sync.second_stage*/SI}]
