// ----------------------------------------------------------------------------
// shift_ports_good.v  Stand-in partition with hold-exempt input ports
// ----------------------------------------------------------------------------

// data_in reaches one scan flop's D pin and enable_in one clock gate's
// enable; both take scan_en on their SE pins.

module wta_port (core_clk, scan_en, data_in, enable_in, data_out);
  input  core_clk;
  input  scan_en;
  input  data_in;
  input  enable_in;
  output data_out;

  wire scan_tie;
  wire data_buffered, gated_clock;
  wire first_n, first_inverted, second_n;

  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_tie));

  BUFx2_ASAP7_75t_R  data_buffer_in (.Y(data_buffered), .A(data_in));
  SDFHx1_ASAP7_75t_R \u_capture.first$_DFF_P_  (.QN(first_n), .D(data_buffered), .SE(scan_en), .SI(scan_tie), .CLK(core_clk));
  ICGx1_ASAP7_75t_R  \u_gate.u_icg  (.GCLK(gated_clock), .ENA(enable_in), .SE(scan_en), .CLK(core_clk));
  INVx1_ASAP7_75t_R  data_invert (.Y(first_inverted), .A(first_n));
  SDFHx1_ASAP7_75t_R \u_capture.second$_DFF_P_  (.QN(second_n), .D(first_inverted), .SE(scan_en), .SI(first_n), .CLK(gated_clock));
  BUFx2_ASAP7_75t_R  data_buffer_out (.Y(data_out), .A(second_n));
endmodule
