# ----------------------------------------------------------------------------
# wta_port_shift.sdc  Port partition, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top's clock multiplexers put scan_clk on all three clock pins, so one
# clock drives every register here
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk tod_clk}]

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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high in this mode, so every flop takes SI and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing model written with a driving cell counts that cell into every
# arc, so the session that writes the partition's Liberty sets
# ::timing_model and gets ideal inputs
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Up to 40 um of the top's wire and one register input
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

# Scan chains. The top drives scan_in from its own port timing, which
# counts from the top's mean arrival, up to 160 ps ahead of this
# partition's flops once flat, so each chain input carries that much hold
# here and in the timing view.
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min -160 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The functional pins are driven and taken by the top's registers, which
# shift on scan_clk too. They keep their functional budgets.
set_input_delay  {*}$outside -max 300  [get_ports desc_ready]
set_input_delay  {*}$outside -min 0    [get_ports desc_ready]
set_output_delay {*}$outside -max 500  [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min 0    [get_ports {desc_valid desc_data[*]}]

# Epochs held
set_output_delay {*}$outside -max 500  [get_ports {epoch_held[*]}]
set_output_delay {*}$outside -min 0    [get_ports {epoch_held[*]}]
set_input_delay  {*}$outside -max 600  [get_ports interval_mark]
set_input_delay  {*}$outside -min 0    [get_ports interval_mark]
set_input_delay  {*}$outside -max 1250 [get_ports {rx_tdata[*] rx_tkeep[*] rx_tvalid rx_tlast rx_tuser}]
set_input_delay  {*}$outside -min 0    [get_ports {rx_tdata[*] rx_tkeep[*] rx_tvalid rx_tlast rx_tuser}]
set_input_delay  {*}$outside -max 2000 [get_ports {time_ns[*] time_ticks[*] time_residue[*] time_epoch[*] time_valid}]
set_input_delay  {*}$outside -min 0    [get_ports {time_ns[*] time_ticks[*] time_residue[*] time_epoch[*] time_valid}]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each raw reset goes only to the first stage of its synchronizer. It has no
# launching clock, so it is bounded by one period of the shift clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tod_rst_n}] -to [get_pins {u_core_reset_sync.first_stage*/D u_rx_reset_sync.first_stage*/D u_tod_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tod_rst_n}] -to [get_pins {u_core_reset_sync.first_stage*/D u_rx_reset_sync.first_stage*/D u_tod_reset_sync.first_stage*/D}]

# ----------------------------------------------------------------------------
# Synchronizer data inputs
# ----------------------------------------------------------------------------

# scan_en is high in this mode, so every scan flop takes SI and never D.
# The crossing FIFO's core-side flops take their D from rx-tree flops, and
# at the top the rx trees reach the partitions about 500 ps before the core
# tree, so those D hold checks read misses on inputs that are not selected
# (-523 ps in the flat timing of runs port_eco and top_rebuilt once every
# gated flop was clocked). They are false here: the FIFO's output register
# (named for the frame fields it feeds), its write pointer synchronizer, its
# write reset synchronizer and the held-epoch synchronizer. The shift_select
# check proves on the netlist that each of these flops takes SI whenever
# scan_en is high.
set_false_path -hold -to [get_pins {u_async_fifo.u_write_reset_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_async_fifo.u_write_pointer_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_held_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {frame_key*_DFFE_PP_/D frame_arrival*_DFFE_PP_/D frame_offset*_DFFE_PP_/D}]
set_false_path -hold -to [get_pins {frame_epoch*_DFFE_PP_/D frame_time_valid*_DFFE_PP_/D frame_marker*_DFFE_PP_/D frame_class*_DFFE_PP_/D}]
