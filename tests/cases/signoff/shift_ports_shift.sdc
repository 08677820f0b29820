# ----------------------------------------------------------------------------
# shift_ports_shift.sdc  Stand-in partition, shift mode with hold-exempt ports
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock scan_clk 300 [get_ports {data_in enable_in}]
set_output_delay -clock scan_clk 300 [get_ports data_out]

# Judged by the shift select script at every check that the ports reach
set_false_path -hold -from [get_ports {data_in enable_in}]
