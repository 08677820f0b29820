# ----------------------------------------------------------------------------
# wta_top_func.sdc  Top level, functional mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx${port}_clk -period 2560 [get_ports rx${port}_clk]
}
create_clock -name tod_clk  -period 8000 [get_ports tod_clk]

set_clock_uncertainty -setup 30.0  [get_clocks core_clk]
set_clock_uncertainty -setup 76.8  [get_clocks rx*_clk]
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

# The SRAMs have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode low selects the functional clock in every wta_clock_mux
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is held low in this mode, so the scan flops take D and every
# clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# Host input stream
set_input_delay  {*}$outside -max 550 [get_ports {host_in_tdata[*] host_in_tvalid host_in_tlast}]
set_input_delay  {*}$outside -min 0   [get_ports {host_in_tdata[*] host_in_tvalid host_in_tlast}]
set_output_delay {*}$outside -max 550 [get_ports host_in_tready]
set_output_delay {*}$outside -min 0   [get_ports host_in_tready]

# Host output stream
set_output_delay {*}$outside -max 550 [get_ports {host_out_tdata[*] host_out_tvalid host_out_tlast}]
set_output_delay {*}$outside -min 0   [get_ports {host_out_tdata[*] host_out_tvalid host_out_tlast}]
set_input_delay  {*}$outside -max 550 [get_ports host_out_tready]
set_input_delay  {*}$outside -min 0   [get_ports host_out_tready]

# ----------------------------------------------------------------------------
# rx0_clk to rx7_clk interfaces
# ----------------------------------------------------------------------------

# MAC streams, each on its own port's clock
foreach port {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival rx${port}_clk]
  set_input_delay {*}$outside -max 1150 [get_ports rx${port}_t*]
  set_input_delay {*}$outside -min 0    [get_ports rx${port}_t*]
}

# ----------------------------------------------------------------------------
# tod_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival tod_clk]

# Time of day
set_input_delay  {*}$outside -max 3200 [get_ports {tod_ns[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {tod_ns[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends carry no data while scan_en is low, and are timed against
# scan_clk in the shift mode. Here they may meet flops of any domain, so
# they are bounded like asynchronous pins, by one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Chain outputs, bounded like the inputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each raw reset goes only to the first stage of a synchronizer, here or in
# a partition. It has no launching clock, so it is bounded to each by one
# period of the faster clock involved. The partition bounds its own part.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_clock_reset.u_sync_core_rst.first_stage*/D u_clock_reset.u_sync_epoch_rst.first_stage*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_clock_reset.u_sync_core_rst.first_stage*/D u_clock_reset.u_sync_epoch_rst.first_stage*/D}]

# Core reset into the partitions, one core_clk period
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n}]
set_false_path -hold -to [get_pins {u_port*/core_rst_n}]

# tod reset here and into the partitions, one tod_clk period
set_max_delay 8000 -ignore_clock_latency -from [get_ports tod_rst_n] -to [get_pins {u_clock_reset.u_sync_tod_rst.first_stage*/D}]
set_false_path -hold -from [get_ports tod_rst_n] -to [get_pins {u_clock_reset.u_sync_tod_rst.first_stage*/D}]

# tod reset into the partitions, one tod_clk period
set_max_delay 8000 -ignore_clock_latency -to [get_pins {u_port*/tod_rst_n}]
set_false_path -hold -to [get_pins {u_port*/tod_rst_n}]

# rx resets, each into its own partition, one rx period
set_max_delay 2560 -ignore_clock_latency -to [get_pins {u_port*/rx_rst_n}]
set_false_path -hold -to [get_pins {u_port*/rx_rst_n}]

# ----------------------------------------------------------------------------
# tod_clk to core_clk
# ----------------------------------------------------------------------------

# Epoch toggle into the scrubber's synchronizer, one core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_pins {u_scrubber.u_toggle_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_scrubber.u_toggle_sync.first_stage*/D}]

# Next epoch, loaded only after the synchronized toggle has changed and held
# for a tod_clk period after it, so it must settle within one core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tod_clk] -to [get_pins {u_scrubber.next*/D}]
set_false_path -hold -from [get_clocks tod_clk] -to [get_pins {u_scrubber.next*/D}]

# ----------------------------------------------------------------------------
# core_clk to tod_clk
# ----------------------------------------------------------------------------

# Clean epochs into the ToD unit's synchronizer, each bit a level of its own
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_tod.u_clean_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tod.u_clean_sync.first_stage*/D}]

# ----------------------------------------------------------------------------
# Scan chains across domains
# ----------------------------------------------------------------------------

# A chain passes from one clock tree to another through a lockup latch
# (DLLx1) on the launching tree, so every path from such a latch is a
# crossing in this mode. The partitions' chains start and end on their core
# trees, so the links between partition chains stay in core_clk. The scan
# input is not selected while scan_en is low, so the latch paths are
# bounded like the other crossings, by one core_clk period, the shortest of
# the top's clocks. The latches appear when the flow stitches the chains.
set lockups [get_cells -hierarchical -quiet -filter "ref_name =~ DLL*" *]

if {[llength $lockups] > 0} {
  # Chain links between clock trees, one core_clk period
  set_max_delay 1000 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
