// ----------------------------------------------------------------------------
// shift_port_good.v  Stand-in partition with a hold-exempt synchronizer
// ----------------------------------------------------------------------------

// The synchronizer's first stage takes scan_en through a buffer and two
// inverters, its second stage takes scan_en straight from the port.

module wta_port (core_clk, scan_en, data_in, data_out);
  input  core_clk;
  input  scan_en;
  input  data_in;
  output data_out;

  wire scan_tie;
  wire enable_buffered, enable_inverted, enable_leaf;
  wire first_n, first_inverted, second_n;

  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_tie));

  BUFx2_ASAP7_75t_R enable_buffer   (.Y(enable_buffered), .A(scan_en));
  INVx1_ASAP7_75t_R enable_invert_0 (.Y(enable_inverted), .A(enable_buffered));
  INVx1_ASAP7_75t_R enable_invert_1 (.Y(enable_leaf), .A(enable_inverted));

  SDFHx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.QN(first_n), .D(data_in), .SE(enable_leaf), .SI(scan_tie), .CLK(core_clk));
  INVx1_ASAP7_75t_R  data_invert (.Y(first_inverted), .A(first_n));
  SDFHx1_ASAP7_75t_R \u_sync.second_stage$_DFF_P_  (.QN(second_n), .D(first_inverted), .SE(scan_en), .SI(first_n), .CLK(core_clk));
  BUFx2_ASAP7_75t_R  data_buffer (.Y(data_out), .A(second_n));
endmodule
