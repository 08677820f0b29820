# ----------------------------------------------------------------------------
# interim_sdc.tcl  Writes a placeholder functional SDC for one level
# ----------------------------------------------------------------------------

# Used by make only while constraints/LEVEL_func.sdc does not exist. It sets
# the clocks, uncertainties, derates and round port budgets that placement
# needs, and nothing that sign-off relies on. Times are in ps.

set level [lindex $argv 0]

puts "# Interim SDC for $level, written by flow/interim_sdc.tcl. Not for sign-off."

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$level eq "wta_port"} {
  set clocks {
    core_clk core_clk 1000
    rx_clk   rx_clk   2560
    tod_clk  tod_clk  8000
  }
} else {
  set clocks {core_clk core_clk 1000}
  for {set port 0} {$port < 8} {incr port} {
    lappend clocks rx${port}_clk rx${port}_clk 2560
  }
  lappend clocks tod_clk tod_clk 8000
}

foreach {name pin period} $clocks {
  set period_of($name) $period
  puts "create_clock -name $name -period $period \[get_ports $pin\]"
  puts "set_clock_uncertainty -setup [expr {0.03 * $period}] \[get_clocks $name\]"
  puts "set_clock_uncertainty -hold 10 \[get_clocks $name\]"
}

puts "set_timing_derate -early 0.95"
puts "set_timing_derate -late 1.05"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every pair of clocks is asynchronous: one period of the faster clock
foreach {from from_pin from_period} $clocks {
  foreach {to to_pin to_period} $clocks {
    if {$from eq $to} {
      continue
    }
    set bound [expr {min($from_period, $to_period)}]
    puts "set_max_delay $bound -ignore_clock_latency -from \[get_clocks $from\] -to \[get_clocks $to\]"
    puts "set_false_path -hold -from \[get_clocks $from\] -to \[get_clocks $to\]"
  }
}

# ----------------------------------------------------------------------------
# Modes and resets
# ----------------------------------------------------------------------------

# scan_en stays free, so that repair buffers its net and later hold repair
# sees the shift paths
if {$level ne "wta_port"} {
  puts "set_case_analysis 0 \[get_ports scan_mode\]"
}

foreach {name pin period} $clocks {
  regsub {_clk$} $pin {_rst_n} reset
  puts "set_max_delay $period -ignore_clock_latency -from \[get_ports $reset\]"
  puts "set_false_path -hold -from \[get_ports $reset\]"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

puts "set_load 2.0 \[all_outputs\]"

# Partition pins are registered on both sides: half a period each way
if {$level eq "wta_port"} {
  puts "set_input_delay 1280 -clock rx_clk \[get_ports {rx_t*}\]"
  puts "set_input_delay 4000 -clock tod_clk \[get_ports {time_*}\]"
  puts "set_input_delay 500 -clock core_clk \[get_ports {interval_mark desc_ready}\]"
  puts "set_output_delay 500 -clock core_clk \[get_ports {desc_valid desc_data* epoch_held*}\]"
} else {
  for {set port 0} {$port < 8} {incr port} {
    puts "set_input_delay 1150 -clock rx${port}_clk \[get_ports {rx${port}_t*}\]"
  }
  puts "set_input_delay 550 -clock core_clk \[get_ports {host_in_tdata* host_in_tvalid host_in_tlast host_out_tready}\]"
  puts "set_output_delay 550 -clock core_clk \[get_ports {host_in_tready host_out_tdata* host_out_tvalid host_out_tlast}\]"
  puts "set_input_delay 3200 -clock tod_clk \[get_ports {tod_ns*}\]"
}
