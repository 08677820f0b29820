// ----------------------------------------------------------------------------
// wta_port.v  Port partition: parse, stamp, cross, hash, queue
// ----------------------------------------------------------------------------

module wta_port #(
  parameter QUEUE_DEPTH = 16
) (
  input         rx_clk,
  input         rx_rst_n,
  input  [63:0] rx_tdata,
  input  [7:0]  rx_tkeep,
  input         rx_tvalid,
  input         rx_tlast,
  input         rx_tuser,

  input         tod_clk,
  input         tod_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  [63:0] time_ns,
  // verilator lint_on UNUSEDSIGNAL
  input  [31:0] time_ticks,
  input  [23:0] time_residue,
  input  [2:0]  time_epoch,
  input         time_valid,

  input         core_clk,
  input         core_rst_n,
  input         interval_mark,

  output        desc_valid,
  output [99:0] desc_data,
  input         desc_ready,
  output [6:0]  epoch_held,

  input         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0]  scan_out
);

  // Only the low 40 bits of time_ns are kept, because arrivals are 40 bits
  // and the running time wraps with them. Scan chains are stitched by the
  // flow, so scan_in is unused and scan_out is tied low here.
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  wire rx_rst;
  wire tod_rst;
  wire core_rst;

  wta_sync u_rx_reset_sync (
    .clk (rx_clk),
    .d   (!rx_rst_n),
    .q   (rx_rst)
  );

  wta_sync u_tod_reset_sync (
    .clk (tod_clk),
    .d   (!tod_rst_n),
    .q   (tod_rst)
  );

  wta_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (!core_rst_n),
    .q   (core_rst)
  );

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  wire        beat_valid;
  wire        beat_sop;
  wire        beat_last;
  wire        beat_user;
  wire [3:0]  beat_index;
  wire [63:0] beat_data;
  wire [7:0]  beat_keep;
  wire        frame_cut;

  wta_rx_ingress u_rx_ingress (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .scan_en    (scan_en),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .beat_valid (beat_valid),
    .beat_sop   (beat_sop),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .frame_cut  (frame_cut)
  );

  wire [39:0] now_ns;
  wire [31:0] now_ticks;
  wire [2:0]  now_epoch;
  wire        now_valid;

  wta_time_copy u_time_copy (
    .tod_clk      (tod_clk),
    .tod_rst      (tod_rst),
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .scan_en      (scan_en),
    .time_ns      (time_ns[39:0]),
    .time_ticks   (time_ticks),
    .time_residue (time_residue),
    .time_epoch   (time_epoch),
    .time_valid   (time_valid),
    .now_ns       (now_ns),
    .now_ticks    (now_ticks),
    .now_epoch    (now_epoch),
    .now_valid    (now_valid)
  );

  wire         frame_done;
  wire [139:0] parsed_key;
  wire [39:0]  parsed_arrival;
  wire [31:0]  parsed_offset;
  wire [2:0]   parsed_epoch;
  wire         parsed_time_valid;
  wire         parsed_open;
  wire         parsed_marker;
  wire [1:0]   parsed_class;

  wta_header_parser u_header_parser (
    .clk              (rx_clk),
    .rst              (rx_rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_last        (beat_last),
    .beat_user        (beat_user),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .frame_cut        (frame_cut),
    .now_ns           (now_ns),
    .now_ticks        (now_ticks),
    .now_epoch        (now_epoch),
    .now_valid        (now_valid),
    .frame_valid      (frame_done),
    .frame_key        (parsed_key),
    .frame_arrival    (parsed_arrival),
    .frame_offset     (parsed_offset),
    .frame_epoch      (parsed_epoch),
    .frame_time_valid (parsed_time_valid),
    .frame_open       (parsed_open),
    .frame_marker     (parsed_marker),
    .frame_class      (parsed_class)
  );

  // --------------------------------------------------------------------------
  // Crossing to core
  // --------------------------------------------------------------------------

  // Frame word: key 140, arrival 40, offset 32, epoch 3, time valid 1,
  // marker 1, class 2
  localparam FRAME_BITS = 219;

  wire [FRAME_BITS-1:0]   write_word;
  wire [FRAME_BITS-1:0]   read_word;
  wire                    frame_valid;
  wire [7:1]              slot_held;

  assign write_word = {parsed_key, parsed_arrival, parsed_offset, parsed_epoch,
                       parsed_time_valid, parsed_marker, parsed_class};

  wta_async_fifo #(
    .WIDTH     (FRAME_BITS),
    .VALID_BIT (3),
    .EPOCH_LSB (4)
  ) u_async_fifo (
    .write_clk   (rx_clk),
    .write_rst   (rx_rst),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .scan_en     (scan_en),
    .write_valid (frame_done),
    .write_data  (write_word),
    .read_valid  (frame_valid),
    .read_data   (read_word),
    .slot_held   (slot_held)
  );

  // --------------------------------------------------------------------------
  // Epochs held, rx side
  // --------------------------------------------------------------------------

  // An epoch value is held from the time copy that can stamp it, through the
  // open frame, to the FIFO slots. The ToD unit must not take it again while
  // any descriptor stamped with it can still reach the engine.
  reg [7:1] rx_held;
  reg [7:1] rx_held_next;
  integer   value;

  always @* begin
    for (value = 1; value < 8; value = value + 1)
      rx_held_next[value] = (now_valid & (now_epoch == value[2:0]))
                          | (parsed_open & parsed_time_valid & (parsed_epoch == value[2:0]))
                          | slot_held[value];
  end

  always @(posedge rx_clk) begin
    if (rx_rst)
      rx_held <= 7'd0;
    else
      rx_held <= rx_held_next;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  wire [139:0] frame_key;
  wire [39:0]  frame_arrival;
  wire [31:0]  frame_offset;
  wire [2:0]   frame_epoch;
  wire         frame_time_valid;
  wire         frame_marker;
  wire [1:0]   frame_class;
  wire         hash_valid;
  wire [10:0]  hash_index;
  wire [11:0]  hash_tag;
  wire [7:1]   queue_held;

  assign frame_key        = read_word[218:79];
  assign frame_arrival    = read_word[78:39];
  assign frame_offset     = read_word[38:7];
  assign frame_epoch      = read_word[6:4];
  assign frame_time_valid = read_word[3];
  assign frame_marker     = read_word[2];
  assign frame_class      = read_word[1:0];

  // Only good frames are hashed
  wta_flow_hash u_flow_hash (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (frame_valid & (frame_class == 2'd0)),
    .in_key    (frame_key),
    .out_valid (hash_valid),
    .out_index (hash_index),
    .out_tag   (hash_tag)
  );

  wta_desc_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_desc_queue (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .interval_mark    (interval_mark),
    .frame_valid      (frame_valid),
    .frame_class      (frame_class),
    .frame_marker     (frame_marker),
    .frame_arrival    (frame_arrival),
    .frame_offset     (frame_offset),
    .frame_epoch      (frame_epoch),
    .frame_time_valid (frame_time_valid),
    .hash_valid       (hash_valid),
    .hash_index       (hash_index),
    .hash_tag         (hash_tag),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .epoch_held       (queue_held)
  );

  // --------------------------------------------------------------------------
  // Epochs held, core side
  // --------------------------------------------------------------------------

  wire [7:1] rx_held_core;
  wire [7:1] read_held;
  reg  [7:1] held;

  wta_sync #(
    .WIDTH (7)
  ) u_held_sync (
    .clk (core_clk),
    .d   (rx_held),
    .q   (rx_held_core)
  );

  genvar held_value;
  generate
    for (held_value = 1; held_value < 8; held_value = held_value + 1) begin : g_read_held
      assign read_held[held_value] = frame_valid & frame_time_valid & (frame_epoch == held_value);
    end
  endgenerate

  always @(posedge core_clk) begin
    if (core_rst)
      held <= 7'd0;
    else
      held <= rx_held_core | read_held | queue_held;
  end

  assign epoch_held = held;

endmodule
