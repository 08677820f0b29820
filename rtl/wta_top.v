// ----------------------------------------------------------------------------
// wta_top.v  Analyzer top level with eight port partitions
// ----------------------------------------------------------------------------

module wta_top (
  input          core_clk,
  input          core_rst_n,

  input  [127:0] host_in_tdata,
  input          host_in_tvalid,
  input          host_in_tlast,
  output         host_in_tready,

  output [127:0] host_out_tdata,
  output         host_out_tvalid,
  output         host_out_tlast,
  input          host_out_tready,

  input          rx0_clk,
  input          rx0_rst_n,
  input  [63:0]  rx0_tdata,
  input  [7:0]   rx0_tkeep,
  input          rx0_tvalid,
  input          rx0_tlast,
  input          rx0_tuser,

  input          rx1_clk,
  input          rx1_rst_n,
  input  [63:0]  rx1_tdata,
  input  [7:0]   rx1_tkeep,
  input          rx1_tvalid,
  input          rx1_tlast,
  input          rx1_tuser,

  input          rx2_clk,
  input          rx2_rst_n,
  input  [63:0]  rx2_tdata,
  input  [7:0]   rx2_tkeep,
  input          rx2_tvalid,
  input          rx2_tlast,
  input          rx2_tuser,

  input          rx3_clk,
  input          rx3_rst_n,
  input  [63:0]  rx3_tdata,
  input  [7:0]   rx3_tkeep,
  input          rx3_tvalid,
  input          rx3_tlast,
  input          rx3_tuser,

  input          rx4_clk,
  input          rx4_rst_n,
  input  [63:0]  rx4_tdata,
  input  [7:0]   rx4_tkeep,
  input          rx4_tvalid,
  input          rx4_tlast,
  input          rx4_tuser,

  input          rx5_clk,
  input          rx5_rst_n,
  input  [63:0]  rx5_tdata,
  input  [7:0]   rx5_tkeep,
  input          rx5_tvalid,
  input          rx5_tlast,
  input          rx5_tuser,

  input          rx6_clk,
  input          rx6_rst_n,
  input  [63:0]  rx6_tdata,
  input  [7:0]   rx6_tkeep,
  input          rx6_tvalid,
  input          rx6_tlast,
  input          rx6_tuser,

  input          rx7_clk,
  input          rx7_rst_n,
  input  [63:0]  rx7_tdata,
  input  [7:0]   rx7_tkeep,
  input          rx7_tvalid,
  input          rx7_tlast,
  input          rx7_tuser,

  input          tod_clk,
  input          tod_rst_n,
  input  [63:0]  tod_ns,

  input          scan_clk,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  wire       core_clock;
  wire       tod_clock;
  wire [7:0] rx_clock;
  wire       core_rst;
  wire       tod_rst;
  wire       tod_core_rst;

  wta_clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .rx_clk       ({rx7_clk, rx6_clk, rx5_clk, rx4_clk, rx3_clk, rx2_clk, rx1_clk, rx0_clk}),
    .tod_clk      (tod_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_n),
    .tod_rst_n    (tod_rst_n),
    .core_clk_out (core_clock),
    .rx_clk_out   (rx_clock),
    .tod_clk_out  (tod_clock),
    .core_rst     (core_rst),
    .tod_rst      (tod_rst),
    .tod_core_rst (tod_core_rst)
  );

  // --------------------------------------------------------------------------
  // Time of day
  // --------------------------------------------------------------------------

  wire [63:0] time_ns;
  wire [31:0] time_ticks;
  wire [23:0] time_residue;
  wire [2:0]  time_epoch;
  wire        time_valid;
  wire [7:1]  epoch_clean;
  wire        epoch_toggle;
  wire [2:0]  epoch_upcoming;

  wta_tod_unit u_tod (
    .clk          (tod_clock),
    .rst          (tod_rst),
    .epoch_rst    (tod_core_rst),
    .scan_en      (scan_en),
    .tod_ns       (tod_ns),
    .epoch_clean  (epoch_clean),
    .epoch_toggle (epoch_toggle),
    .epoch_upcoming (epoch_upcoming),
    .time_ns      (time_ns),
    .time_ticks   (time_ticks),
    .time_residue (time_residue),
    .time_epoch   (time_epoch),
    .time_valid   (time_valid)
  );

  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  // Top scan chain 2N+k runs through chains 2k and 2k+1 of partition N. The
  // flow adds the top's own flops to each chain before scan_out.
  wire         interval_mark;
  wire [7:0]   desc_valid;
  wire [799:0] desc_data;
  wire [7:0]   desc_ready;
  wire [55:0]  port_held;
  wire [3:0]   port0_scan_out;
  wire [3:0]   port1_scan_out;
  wire [3:0]   port2_scan_out;
  wire [3:0]   port3_scan_out;
  wire [3:0]   port4_scan_out;
  wire [3:0]   port5_scan_out;
  wire [3:0]   port6_scan_out;
  wire [3:0]   port7_scan_out;

  wta_port u_port0 (
    .rx_clk        (rx_clock[0]),
    .rx_rst_n      (rx0_rst_n),
    .rx_tdata      (rx0_tdata),
    .rx_tkeep      (rx0_tkeep),
    .rx_tvalid     (rx0_tvalid),
    .rx_tlast      (rx0_tlast),
    .rx_tuser      (rx0_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[0]),
    .desc_data     (desc_data[99:0]),
    .desc_ready    (desc_ready[0]),
    .epoch_held    (port_held[6:0]),
    .scan_en       (scan_en),
    .scan_in       ({port0_scan_out[2], scan_in[1], port0_scan_out[0], scan_in[0]}),
    .scan_out      (port0_scan_out)
  );

  wta_port u_port1 (
    .rx_clk        (rx_clock[1]),
    .rx_rst_n      (rx1_rst_n),
    .rx_tdata      (rx1_tdata),
    .rx_tkeep      (rx1_tkeep),
    .rx_tvalid     (rx1_tvalid),
    .rx_tlast      (rx1_tlast),
    .rx_tuser      (rx1_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[1]),
    .desc_data     (desc_data[199:100]),
    .desc_ready    (desc_ready[1]),
    .epoch_held    (port_held[13:7]),
    .scan_en       (scan_en),
    .scan_in       ({port1_scan_out[2], scan_in[3], port1_scan_out[0], scan_in[2]}),
    .scan_out      (port1_scan_out)
  );

  wta_port u_port2 (
    .rx_clk        (rx_clock[2]),
    .rx_rst_n      (rx2_rst_n),
    .rx_tdata      (rx2_tdata),
    .rx_tkeep      (rx2_tkeep),
    .rx_tvalid     (rx2_tvalid),
    .rx_tlast      (rx2_tlast),
    .rx_tuser      (rx2_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[2]),
    .desc_data     (desc_data[299:200]),
    .desc_ready    (desc_ready[2]),
    .epoch_held    (port_held[20:14]),
    .scan_en       (scan_en),
    .scan_in       ({port2_scan_out[2], scan_in[5], port2_scan_out[0], scan_in[4]}),
    .scan_out      (port2_scan_out)
  );

  wta_port u_port3 (
    .rx_clk        (rx_clock[3]),
    .rx_rst_n      (rx3_rst_n),
    .rx_tdata      (rx3_tdata),
    .rx_tkeep      (rx3_tkeep),
    .rx_tvalid     (rx3_tvalid),
    .rx_tlast      (rx3_tlast),
    .rx_tuser      (rx3_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[3]),
    .desc_data     (desc_data[399:300]),
    .desc_ready    (desc_ready[3]),
    .epoch_held    (port_held[27:21]),
    .scan_en       (scan_en),
    .scan_in       ({port3_scan_out[2], scan_in[7], port3_scan_out[0], scan_in[6]}),
    .scan_out      (port3_scan_out)
  );

  wta_port u_port4 (
    .rx_clk        (rx_clock[4]),
    .rx_rst_n      (rx4_rst_n),
    .rx_tdata      (rx4_tdata),
    .rx_tkeep      (rx4_tkeep),
    .rx_tvalid     (rx4_tvalid),
    .rx_tlast      (rx4_tlast),
    .rx_tuser      (rx4_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[4]),
    .desc_data     (desc_data[499:400]),
    .desc_ready    (desc_ready[4]),
    .epoch_held    (port_held[34:28]),
    .scan_en       (scan_en),
    .scan_in       ({port4_scan_out[2], scan_in[9], port4_scan_out[0], scan_in[8]}),
    .scan_out      (port4_scan_out)
  );

  wta_port u_port5 (
    .rx_clk        (rx_clock[5]),
    .rx_rst_n      (rx5_rst_n),
    .rx_tdata      (rx5_tdata),
    .rx_tkeep      (rx5_tkeep),
    .rx_tvalid     (rx5_tvalid),
    .rx_tlast      (rx5_tlast),
    .rx_tuser      (rx5_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[5]),
    .desc_data     (desc_data[599:500]),
    .desc_ready    (desc_ready[5]),
    .epoch_held    (port_held[41:35]),
    .scan_en       (scan_en),
    .scan_in       ({port5_scan_out[2], scan_in[11], port5_scan_out[0], scan_in[10]}),
    .scan_out      (port5_scan_out)
  );

  wta_port u_port6 (
    .rx_clk        (rx_clock[6]),
    .rx_rst_n      (rx6_rst_n),
    .rx_tdata      (rx6_tdata),
    .rx_tkeep      (rx6_tkeep),
    .rx_tvalid     (rx6_tvalid),
    .rx_tlast      (rx6_tlast),
    .rx_tuser      (rx6_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[6]),
    .desc_data     (desc_data[699:600]),
    .desc_ready    (desc_ready[6]),
    .epoch_held    (port_held[48:42]),
    .scan_en       (scan_en),
    .scan_in       ({port6_scan_out[2], scan_in[13], port6_scan_out[0], scan_in[12]}),
    .scan_out      (port6_scan_out)
  );

  wta_port u_port7 (
    .rx_clk        (rx_clock[7]),
    .rx_rst_n      (rx7_rst_n),
    .rx_tdata      (rx7_tdata),
    .rx_tkeep      (rx7_tkeep),
    .rx_tvalid     (rx7_tvalid),
    .rx_tlast      (rx7_tlast),
    .rx_tuser      (rx7_tuser),
    .tod_clk       (tod_clock),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid[7]),
    .desc_data     (desc_data[799:700]),
    .desc_ready    (desc_ready[7]),
    .epoch_held    (port_held[55:49]),
    .scan_en       (scan_en),
    .scan_in       ({port7_scan_out[2], scan_in[15], port7_scan_out[0], scan_in[14]}),
    .scan_out      (port7_scan_out)
  );

  assign scan_out = {port7_scan_out[3], port7_scan_out[1], port6_scan_out[3], port6_scan_out[1], port5_scan_out[3], port5_scan_out[1], port4_scan_out[3], port4_scan_out[1], port3_scan_out[3], port3_scan_out[1], port2_scan_out[3], port2_scan_out[1], port1_scan_out[3], port1_scan_out[1], port0_scan_out[3], port0_scan_out[1]};

  // --------------------------------------------------------------------------
  // Link buffers
  // --------------------------------------------------------------------------

  wire         init_busy;
  wire [7:0]   pkt_valid;
  wire [799:0] head_data;
  wire [7:0]   pkt_pop;
  wire [7:0]   report_valid;
  wire [7:0]   report_pop;
  wire [639:0] report_data;
  wire [55:0]  link_held;

  wta_link_buffer u_link0 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[0]),
    .desc_data    (desc_data[99:0]),
    .desc_ready   (desc_ready[0]),
    .pkt_valid    (pkt_valid[0]),
    .head_data    (head_data[99:0]),
    .pkt_pop      (pkt_pop[0]),
    .report_valid (report_valid[0]),
    .report_pop   (report_pop[0]),
    .epoch_held   (link_held[6:0])
  );

  wta_link_buffer u_link1 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[1]),
    .desc_data    (desc_data[199:100]),
    .desc_ready   (desc_ready[1]),
    .pkt_valid    (pkt_valid[1]),
    .head_data    (head_data[199:100]),
    .pkt_pop      (pkt_pop[1]),
    .report_valid (report_valid[1]),
    .report_pop   (report_pop[1]),
    .epoch_held   (link_held[13:7])
  );

  wta_link_buffer u_link2 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[2]),
    .desc_data    (desc_data[299:200]),
    .desc_ready   (desc_ready[2]),
    .pkt_valid    (pkt_valid[2]),
    .head_data    (head_data[299:200]),
    .pkt_pop      (pkt_pop[2]),
    .report_valid (report_valid[2]),
    .report_pop   (report_pop[2]),
    .epoch_held   (link_held[20:14])
  );

  wta_link_buffer u_link3 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[3]),
    .desc_data    (desc_data[399:300]),
    .desc_ready   (desc_ready[3]),
    .pkt_valid    (pkt_valid[3]),
    .head_data    (head_data[399:300]),
    .pkt_pop      (pkt_pop[3]),
    .report_valid (report_valid[3]),
    .report_pop   (report_pop[3]),
    .epoch_held   (link_held[27:21])
  );

  wta_link_buffer u_link4 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[4]),
    .desc_data    (desc_data[499:400]),
    .desc_ready   (desc_ready[4]),
    .pkt_valid    (pkt_valid[4]),
    .head_data    (head_data[499:400]),
    .pkt_pop      (pkt_pop[4]),
    .report_valid (report_valid[4]),
    .report_pop   (report_pop[4]),
    .epoch_held   (link_held[34:28])
  );

  wta_link_buffer u_link5 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[5]),
    .desc_data    (desc_data[599:500]),
    .desc_ready   (desc_ready[5]),
    .pkt_valid    (pkt_valid[5]),
    .head_data    (head_data[599:500]),
    .pkt_pop      (pkt_pop[5]),
    .report_valid (report_valid[5]),
    .report_pop   (report_pop[5]),
    .epoch_held   (link_held[41:35])
  );

  wta_link_buffer u_link6 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[6]),
    .desc_data    (desc_data[699:600]),
    .desc_ready   (desc_ready[6]),
    .pkt_valid    (pkt_valid[6]),
    .head_data    (head_data[699:600]),
    .pkt_pop      (pkt_pop[6]),
    .report_valid (report_valid[6]),
    .report_pop   (report_pop[6]),
    .epoch_held   (link_held[48:42])
  );

  wta_link_buffer u_link7 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .desc_valid   (desc_valid[7]),
    .desc_data    (desc_data[799:700]),
    .desc_ready   (desc_ready[7]),
    .pkt_valid    (pkt_valid[7]),
    .head_data    (head_data[799:700]),
    .pkt_pop      (pkt_pop[7]),
    .report_valid (report_valid[7]),
    .report_pop   (report_pop[7]),
    .epoch_held   (link_held[55:49])
  );

  // counter report bits 79:0 of each link head
  assign report_data = {head_data[779:700], head_data[679:600],
                        head_data[579:500], head_data[479:400],
                        head_data[379:300], head_data[279:200],
                        head_data[179:100], head_data[79:0]};

  // --------------------------------------------------------------------------
  // Host ingress
  // --------------------------------------------------------------------------

  wire [31:0]  cfg_interval_cycles;
  wire [191:0] cfg_profiles;
  wire [223:0] cfg_offset_edges;
  wire [167:0] cfg_gap_edges;
  wire         reg_valid;
  wire [58:0]  reg_data;
  wire         reg_pop;
  wire [15:0]  host_errors;
  wire         interval_done;

  wta_host_ingress u_host (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .host_in_tdata       (host_in_tdata),
    .host_in_tvalid      (host_in_tvalid),
    .host_in_tlast       (host_in_tlast),
    .host_in_tready      (host_in_tready),
    .cfg_interval_cycles (cfg_interval_cycles),
    .cfg_profiles        (cfg_profiles),
    .cfg_offset_edges    (cfg_offset_edges),
    .cfg_gap_edges       (cfg_gap_edges),
    .reg_valid           (reg_valid),
    .reg_data            (reg_data),
    .reg_pop             (reg_pop),
    .host_errors         (host_errors),
    .host_errors_clear   (interval_done)
  );

  // --------------------------------------------------------------------------
  // Arbiter and update engine
  // --------------------------------------------------------------------------

  wire         sweep_valid;
  wire [10:0]  sweep_index;
  wire         sweep_pop;
  wire         request_valid;
  wire [10:0]  request_index;
  wire         request_scrub;
  wire [2:0]   request_target;
  wire         request_age;
  wire         request_pop;
  wire         note_valid;
  wire [2:0]   note_epoch;
  wire         slot_valid;
  wire [10:0]  slot_index;
  wire         grant_valid;
  wire [1:0]   grant_kind;
  wire [10:0]  grant_index;
  wire [11:0]  grant_tag;
  wire [39:0]  grant_arrival;
  wire [31:0]  grant_payload;
  wire [2:0]   grant_epoch;
  wire         grant_flag;
  wire [1:0]   grant_profile;

  wta_arbiter u_arbiter (
    .clk           (core_clock),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .pkt_valid     (pkt_valid),
    .pkt_data      (head_data),
    .pkt_pop       (pkt_pop),
    .reg_valid     (reg_valid),
    .reg_data      (reg_data),
    .reg_pop       (reg_pop),
    .sweep_valid   (request_valid),
    .sweep_index   (request_index),
    .sweep_scrub   (request_scrub),
    .sweep_target  (request_target),
    .sweep_age     (request_age),
    .sweep_pop     (request_pop),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .grant_valid   (grant_valid),
    .grant_kind    (grant_kind),
    .grant_index   (grant_index),
    .grant_tag     (grant_tag),
    .grant_arrival (grant_arrival),
    .grant_payload (grant_payload),
    .grant_epoch   (grant_epoch),
    .grant_flag    (grant_flag),
    .grant_profile (grant_profile)
  );

  wire [7:0]   bank_read;
  wire [7:0]   read_row;
  wire [7:0]   bank_write;
  wire [7:0]   write_row;
  wire [447:0] write_data;
  wire [447:0] read_low;
  wire [447:0] read_high;
  wire         rec_valid;
  wire [10:0]  rec_index;
  wire         rec_flow_valid;
  wire [11:0]  rec_tag;
  wire [63:0]  rec_peak;
  wire [255:0] rec_hist;

  wta_update_engine u_engine (
    .clk              (core_clock),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .grant_valid      (grant_valid),
    .grant_kind       (grant_kind),
    .grant_index      (grant_index),
    .grant_tag        (grant_tag),
    .grant_arrival    (grant_arrival),
    .grant_payload    (grant_payload),
    .grant_epoch      (grant_epoch),
    .grant_flag       (grant_flag),
    .grant_profile    (grant_profile),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .note_valid       (note_valid),
    .note_epoch       (note_epoch),
    .cfg_profiles     (cfg_profiles),
    .cfg_offset_edges (cfg_offset_edges),
    .cfg_gap_edges    (cfg_gap_edges),
    .bank_read        (bank_read),
    .read_row         (read_row),
    .bank_write       (bank_write),
    .write_row        (write_row),
    .write_data       (write_data),
    .read_low         (read_low),
    .read_high        (read_high),
    .rec_valid        (rec_valid),
    .rec_index        (rec_index),
    .rec_flow_valid   (rec_flow_valid),
    .rec_tag          (rec_tag),
    .rec_peak         (rec_peak),
    .rec_hist         (rec_hist),
    .init_busy        (init_busy)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // The read return merges bank by bank toward the host spine, banks 0 to 3
  // on the west half and 7 to 4 on the east half.
  wire [447:0] bank0_chain;
  wire [447:0] bank1_chain;
  wire [447:0] bank2_chain;
  wire [447:0] bank3_chain;
  wire [447:0] bank4_chain;
  wire [447:0] bank5_chain;
  wire [447:0] bank6_chain;
  wire [447:0] bank7_chain;

  wta_bank u_bank0 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[0]),
    .read_row     (read_row),
    .write_enable (bank_write[0]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (448'd0),
    .chain_out    (bank0_chain)
  );

  wta_bank u_bank1 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[1]),
    .read_row     (read_row),
    .write_enable (bank_write[1]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank0_chain),
    .chain_out    (bank1_chain)
  );

  wta_bank u_bank2 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[2]),
    .read_row     (read_row),
    .write_enable (bank_write[2]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank1_chain),
    .chain_out    (bank2_chain)
  );

  wta_bank u_bank3 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[3]),
    .read_row     (read_row),
    .write_enable (bank_write[3]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank2_chain),
    .chain_out    (bank3_chain)
  );

  wta_bank u_bank4 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[4]),
    .read_row     (read_row),
    .write_enable (bank_write[4]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank5_chain),
    .chain_out    (bank4_chain)
  );

  wta_bank u_bank5 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[5]),
    .read_row     (read_row),
    .write_enable (bank_write[5]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank6_chain),
    .chain_out    (bank5_chain)
  );

  wta_bank u_bank6 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[6]),
    .read_row     (read_row),
    .write_enable (bank_write[6]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (bank7_chain),
    .chain_out    (bank6_chain)
  );

  wta_bank u_bank7 (
    .clk          (core_clock),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[7]),
    .read_row     (read_row),
    .write_enable (bank_write[7]),
    .write_row    (write_row),
    .write_data   (write_data),
    .chain_in     (448'd0),
    .chain_out    (bank7_chain)
  );

  assign read_low  = bank3_chain;
  assign read_high = bank4_chain;

  // --------------------------------------------------------------------------
  // Scrubber, sweeper and report
  // --------------------------------------------------------------------------

  // Epochs that a timed descriptor on its way to the engine still carries
  reg [7:1] epoch_held;
  integer   held_port;

  always @* begin
    epoch_held = 7'd0;
    for (held_port = 0; held_port < 8; held_port = held_port + 1)
      epoch_held = epoch_held | port_held[7*held_port +: 7] | link_held[7*held_port +: 7];
  end

  wta_scrubber u_scrubber (
    .clk            (core_clock),
    .rst            (core_rst),
    .epoch_toggle   (epoch_toggle),
    .tod_upcoming   (epoch_upcoming),
    .epoch_clean    (epoch_clean),
    .epoch_held     (epoch_held),
    .note_valid     (note_valid),
    .note_epoch     (note_epoch),
    .sweep_valid    (sweep_valid),
    .sweep_index    (sweep_index),
    .sweep_pop      (sweep_pop),
    .request_pop    (request_pop),
    .request_valid  (request_valid),
    .request_index  (request_index),
    .request_scrub  (request_scrub),
    .request_target (request_target),
    .request_age    (request_age)
  );

  wire [1:0]  rec_done;
  wire        reports_idle;
  wire [31:0] interval_number;
  wire        interval_extended;
  wire [31:0] interval_length;

  wta_sweeper u_sweeper (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .cfg_interval_cycles (cfg_interval_cycles),
    .interval_mark       (interval_mark),
    .sweep_valid         (sweep_valid),
    .sweep_index         (sweep_index),
    .sweep_pop           (sweep_pop),
    .rec_done            (rec_done),
    .reports_idle        (reports_idle),
    .interval_done       (interval_done),
    .interval_number     (interval_number),
    .interval_extended   (interval_extended),
    .interval_length     (interval_length)
  );

  wta_report u_report (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .report_pop        (report_pop),
    .interval_mark     (interval_mark),
    .rec_valid         (rec_valid),
    .rec_index         (rec_index),
    .rec_flow_valid    (rec_flow_valid),
    .rec_tag           (rec_tag),
    .rec_peak          (rec_peak),
    .rec_hist          (rec_hist),
    .rec_done          (rec_done),
    .reports_idle      (reports_idle),
    .interval_done     (interval_done),
    .interval_number   (interval_number),
    .interval_extended (interval_extended),
    .interval_length   (interval_length),
    .host_errors       (host_errors),
    .host_out_tdata    (host_out_tdata),
    .host_out_tvalid   (host_out_tvalid),
    .host_out_tlast    (host_out_tlast),
    .host_out_tready   (host_out_tready)
  );

endmodule
