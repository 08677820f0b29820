# ----------------------------------------------------------------------------
# wta_port_func.sdc  Port partition, functional mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk   -period 2560 [get_ports rx_clk]
create_clock -name tod_clk  -period 8000 [get_ports tod_clk]

set_clock_uncertainty -setup 30.0  [get_clocks core_clk]
set_clock_uncertainty -setup 76.8  [get_clocks rx_clk]
set_clock_uncertainty -setup 240.0 [get_clocks tod_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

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

# Scan enable is held low in this mode, so the scan flops take D and every
# clock gate follows its enable
# The session that writes the timing view leaves scan_en free, so that the
# view carries the chain ends' checks to the top.
if {![info exists ::timing_model] || !$::timing_model} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# core_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# Descriptor link
set_input_delay  {*}$outside -max 300 [get_ports desc_ready]
set_input_delay  {*}$outside -min 0   [get_ports desc_ready]
set_output_delay {*}$outside -max 500 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {desc_valid desc_data[*]}]

# Epochs held, to the OR in front of the scrubber
set_output_delay {*}$outside -max 500 [get_ports {epoch_held[*]}]
set_output_delay {*}$outside -min 0   [get_ports {epoch_held[*]}]

# Interval mark
set_input_delay  {*}$outside -max 600 [get_ports interval_mark]
set_input_delay  {*}$outside -min 0   [get_ports interval_mark]

# ----------------------------------------------------------------------------
# rx_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival rx_clk]

# MAC stream. The minimum is set back by the rx tree's mean arrival, so
# that it counts from the clock at the rx_clk pin. The top has no rx
# register of its own and passes data that changes with the clock at its
# port. A session of both corners gets the fast corner's arrival: the slow
# one's, 85 ps more, held the fast corner to hold that sign-off does not ask
# for, and the flow's repair ran out of buffers on it. Buffers that meet
# the fast corner's figure give about the slow corner's at that corner.
set rx_tree {}
foreach corner [dict keys [lindex [::clock_arrival::measure rx_clk] 2]] {
  lappend rx_tree [mean_clock_arrival rx_clk $corner]
}
set rx_tree [expr {[llength $rx_tree] ? [tcl::mathfunc::min {*}$rx_tree] : 0.0}]
set rx_stream [get_ports {rx_tdata[*] rx_tkeep[*] rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$outside -max 1250 $rx_stream
set_input_delay {*}$outside -min [expr {-$rx_tree}] $rx_stream

# ----------------------------------------------------------------------------
# tod_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tod_clk]

# Time bus
set_input_delay  {*}$outside -max 2000 [get_ports {time_ns[*] time_ticks[*] time_residue[*] time_epoch[*] time_valid}]
set_input_delay  {*}$outside -min 0    [get_ports {time_ns[*] time_ticks[*] time_residue[*] time_epoch[*] time_valid}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends carry no data while scan_en is low, and are timed against
# scan_clk in the shift mode. Here they may meet flops of any domain, so
# they are bounded like asynchronous pins, by one core_clk period.
# The timing view instead times them against core_clk, on whose tree
# every chain starts and ends, as the shift mode does.
if {![info exists ::timing_model] || !$::timing_model} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # Chain outputs, bounded like the inputs
  set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 0 [get_ports {scan_in[*]}]
  set_input_delay  {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each raw reset goes only to the first stage of its synchronizer. It has no
# launching clock, so it is bounded by one period of the synchronizer's clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.first_stage*/D}]

# rx reset, one rx_clk period
set_max_delay 2560 -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_pins {u_rx_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports rx_rst_n] -to [get_pins {u_rx_reset_sync.first_stage*/D}]

# tod reset, one tod_clk period
set_max_delay 8000 -ignore_clock_latency -from [get_ports tod_rst_n] -to [get_pins {u_tod_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports tod_rst_n] -to [get_pins {u_tod_reset_sync.first_stage*/D}]

# ----------------------------------------------------------------------------
# rx_clk to core_clk
# ----------------------------------------------------------------------------

# FIFO write pointer (Gray) into its synchronizer, bounded by one core_clk
# period so that a pointer step settles within one read cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins {u_async_fifo.u_write_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins {u_async_fifo.u_write_pointer_sync.first_stage*/D}]

# Synchronized rx reset into the FIFO read side's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins {u_async_fifo.u_write_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins {u_async_fifo.u_write_reset_sync.first_stage*/D}]

# Held epochs of the rx side, each bit a level of its own
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins {u_held_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins {u_held_sync.first_stage*/D}]

# FIFO entries, read only after the synchronized write pointer has passed
# them, so they must settle within one core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_async_fifo.slot*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_async_fifo.slot*}] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# core_clk to rx_clk
# ----------------------------------------------------------------------------

# FIFO read pointer (Gray) back into the write side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_async_fifo.u_read_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_async_fifo.u_read_pointer_sync.first_stage*/D}]

# Synchronized core reset into the FIFO write side's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_async_fifo.u_read_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_async_fifo.u_read_reset_sync.first_stage*/D}]

# ----------------------------------------------------------------------------
# tod_clk to rx_clk
# ----------------------------------------------------------------------------

# Snapshot toggle into its synchronizer
set_max_delay 2560 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_pins {u_time_copy.u_toggle_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_time_copy.u_toggle_sync.first_stage*/D}]

# Synchronized tod reset into the time copy's rx side
set_max_delay 2560 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_pins {u_time_copy.u_tod_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_time_copy.u_tod_reset_sync.first_stage*/D}]

# Snapshot registers, loaded on the rx side only after the synchronized
# toggle has changed and held for 32 ns after that
set_max_delay 2560 -ignore_clock_latency -from [get_cells {u_time_copy.snapshot_*}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells {u_time_copy.snapshot_*}] -to [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# Scan chains across domains
# ----------------------------------------------------------------------------

# A chain passes from one clock tree to another through a lockup latch
# (DLLx1) on the launching tree, so every path from such a latch is a
# crossing in this mode. The scan input is not selected while scan_en is
# low, so these paths are bounded like the other crossings, by one core_clk
# period, the shortest of the partition's clocks. The latches appear when
# the flow stitches the chains.
set lockups [get_cells -hierarchical -quiet -filter "ref_name =~ DLL*" *]

if {[llength $lockups] > 0} {
  # Chain links between clock trees, one core_clk period
  set_max_delay 1000 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
