# ----------------------------------------------------------------------------
# wta_top_shift.sdc  Top level, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_clk reaches every register, here and in the partitions, through the
# ten wta_clock_mux cells of wta_clock_reset
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode high makes every wta_clock_mux pass scan_clk and blocks the
# functional clock ports
set_case_analysis 1 [get_ports scan_mode]

# Scan enable is held high in this mode, so every flop takes SI and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing model written with a driving cell counts that cell into every
# arc, so the session that writes the top's Liberty sets ::timing_model
# and gets ideal inputs
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# About 50 um of the chip's wire and one repeater input
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The functional outputs keep their functional budgets
set_output_delay {*}$outside -max 550  [get_ports {host_in_tready host_out_tdata[*] host_out_tvalid host_out_tlast}]
set_output_delay {*}$outside -min 0    [get_ports {host_in_tready host_out_tdata[*] host_out_tvalid host_out_tlast}]

# ----------------------------------------------------------------------------
# Functional inputs
# ----------------------------------------------------------------------------

# While scan_en is high, every flop that the functional inputs reach takes
# SI and every clock gate that they reach passes the clock whatever its
# enable, so no value on them is captured during a shift, and nothing
# outside keeps them in step with scan_clk. They are asynchronous inputs
# in this mode: bounded by one scan_clk period, with no hold check. The
# shift select script proves on the netlist of both levels, check by
# check, that every check these inputs reach is such a flop or gate.
set functional_inputs [get_ports {host_in_tdata[*] host_in_tvalid host_in_tlast host_out_tready rx*_t* tod_ns[*]}]
# One scan_clk period, as for the reset inputs
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# No value on them is captured while scan_en is high (shift select script)
set_false_path -hold -from $functional_inputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each raw reset goes only to the first stage of a synchronizer, here or in
# a partition. It has no launching clock, so it is bounded by one period of
# the shift clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tod_rst_n}] -to [get_pins {u_clock_reset.u_sync_*.first_stage*/D}]
set_false_path -hold -from [get_ports {core_rst_n tod_rst_n}] -to [get_pins {u_clock_reset.u_sync_*.first_stage*/D}]

# Resets into the partitions, one scan_clk period
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/tod_rst_n u_port*/rx_rst_n}]
set_false_path -hold -to [get_pins {u_port*/core_rst_n u_port*/tod_rst_n u_port*/rx_rst_n}]

# ----------------------------------------------------------------------------
# Synchronizer data inputs
# ----------------------------------------------------------------------------

# scan_en is high in this mode, so every scan flop takes SI and never D.
# The epoch crossings between the ToD unit and the scrubber join the tod and
# core trees, whose arrivals lie hundreds of ps apart, so their D hold checks
# read misses on inputs that are not selected (the shift stage of run
# top_scrub put 22 hold buffers on one of them). The shift select script
# proves on the netlist that each of these flops takes SI whenever scan_en
# is high.
set_false_path -hold -to [get_pins {u_tod.u_clean_sync.first_stage*/D u_scrubber.u_toggle_sync.first_stage*/D u_scrubber.next*/D}]
