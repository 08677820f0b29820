// ----------------------------------------------------------------------------
// wta_arbiter.v  One operation per cycle for the update engine
// ----------------------------------------------------------------------------

module wta_arbiter (
  input          clk,
  input          rst,
  input          scan_en,
  input          init_busy,

  input  [7:0]   pkt_valid,
  input  [799:0] pkt_data,
  output [7:0]   pkt_pop,

  input          reg_valid,
  // Bit 11 is a spare zero
  // verilator lint_off UNUSEDSIGNAL
  input  [58:0]  reg_data,
  // verilator lint_on UNUSEDSIGNAL
  output         reg_pop,

  input          sweep_valid,
  input  [10:0]  sweep_index,
  input          sweep_scrub,
  input  [2:0]   sweep_target,
  input          sweep_age,
  output         sweep_pop,

  input          slot_valid,
  input  [10:0]  slot_index,

  output         grant_valid,
  output [1:0]   grant_kind,
  output [10:0]  grant_index,
  output [11:0]  grant_tag,
  output [39:0]  grant_arrival,
  output [31:0]  grant_payload,
  output [2:0]   grant_epoch,
  output         grant_flag,
  output [1:0]   grant_profile
);

  // Requesters 0 to 7 are the links, 8 the registration queue, 9 the sweeper
  // and the scrubber
  localparam REQUESTERS = 10;

  integer k;

  // --------------------------------------------------------------------------
  // Requests and their banks
  // --------------------------------------------------------------------------

  reg [REQUESTERS-1:0]    request;
  reg [11*REQUESTERS-1:0] request_index;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      request[k]                = pkt_valid[k];
      request_index[11*k +: 11] = pkt_data[100*k+88 +: 11];
    end
    request[8]              = reg_valid;
    request_index[88 +: 11] = reg_data[10:0];
    request[9]              = sweep_valid;
    request_index[99 +: 11] = sweep_index;
  end

  // --------------------------------------------------------------------------
  // Bank slot and reservation
  // --------------------------------------------------------------------------

  // A request is blocked when its read would meet the remaining write to its
  // bank. A request on the writing index is not, because that write will be
  // dropped.
  reg  [REQUESTERS-1:0] pointer;
  reg                   reserve_valid;
  reg  [2:0]            reserve_bank;
  reg  [REQUESTERS-1:0] blocked;
  reg  [REQUESTERS-1:0] excluded;
  wire [REQUESTERS-1:0] eligible;

  // While the requester at the pointer waits on its bank, no other request
  // to that bank is granted, so it is served within seven cycles. Any
  // requester is then served within 80 cycles, since at most nine others
  // hold the pointer before it.
  always @* begin
    for (k = 0; k < REQUESTERS; k = k + 1) begin
      blocked[k]  = slot_valid & (request_index[11*k +: 3] == slot_index[2:0]) & (request_index[11*k+3 +: 8] != slot_index[10:3]);
      excluded[k] = reserve_valid & (request_index[11*k +: 3] == reserve_bank) & ~pointer[k];
    end
  end

  assign eligible = request & ~blocked & ~excluded & {REQUESTERS{~init_busy}};

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  // First set bit at or after the pointer, wrapping around
  wire [REQUESTERS-1:0] at_or_after;
  wire [REQUESTERS-1:0] eligible_after;
  wire [REQUESTERS-1:0] request_after;
  wire [REQUESTERS-1:0] eligible_pick;
  wire [REQUESTERS-1:0] request_pick;
  wire [REQUESTERS-1:0] grant;
  wire [REQUESTERS-1:0] top;

  assign at_or_after    = ~(pointer - 1'b1);
  assign eligible_after = eligible & at_or_after;
  assign request_after  = request & at_or_after;
  assign eligible_pick  = (|eligible_after) ? eligible_after : eligible;
  assign request_pick   = (|request_after) ? request_after : request;
  assign grant          = eligible_pick & (~eligible_pick + 1'b1);
  assign top            = request_pick & (~request_pick + 1'b1);

  // The pointer stays on a blocked top requester and moves past a granted one
  wire                  top_waits;
  wire                  top_granted;
  reg  [2:0]            top_bank;
  wire [REQUESTERS-1:0] pointer_next;

  always @* begin
    top_bank = 3'd0;
    for (k = 0; k < REQUESTERS; k = k + 1) begin
      top_bank = top_bank | ({3{top[k]}} & request_index[11*k +: 3]);
    end
  end

  assign top_waits    = ~init_busy & (|(top & blocked));
  assign top_granted  = |(top & grant);
  assign pointer_next = top_granted ? {top[REQUESTERS-2:0], top[REQUESTERS-1]} : top_waits ? top : pointer;

  wire gclk_pointer;

  wta_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      ((|request) | reserve_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_pointer)
  );

  always @(posedge gclk_pointer) begin
    if (rst) begin
      pointer       <= {{(REQUESTERS-1){1'b0}}, 1'b1};
      reserve_valid <= 1'b0;
      reserve_bank  <= 3'd0;
    end else if ((|request) | reserve_valid) begin
      pointer       <= pointer_next;
      reserve_valid <= top_waits;
      reserve_bank  <= top_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  reg [10:0] index_mux;
  reg [11:0] tag_mux;
  reg [39:0] arrival_mux;
  reg [31:0] payload_mux;
  reg [2:0]  epoch_mux;
  reg        flag_mux;

  always @* begin
    index_mux   = 11'd0;
    tag_mux     = {12{grant[8]}} & reg_data[23:12];
    arrival_mux = 40'd0;
    payload_mux = {32{grant[8]}} & reg_data[55:24];
    epoch_mux   = {3{grant[9]}} & sweep_target;
    flag_mux    = (grant[8] & reg_data[58]) | (grant[9] & sweep_age);
    for (k = 0; k < REQUESTERS; k = k + 1) begin
      index_mux = index_mux | ({11{grant[k]}} & request_index[11*k +: 11]);
    end
    for (k = 0; k < 8; k = k + 1) begin
      tag_mux     = tag_mux     | ({12{grant[k]}} & pkt_data[100*k+76 +: 12]);
      arrival_mux = arrival_mux | ({40{grant[k]}} & pkt_data[100*k+36 +: 40]);
      payload_mux = payload_mux | ({32{grant[k]}} & pkt_data[100*k+4 +: 32]);
      epoch_mux   = epoch_mux   | ({3{grant[k]}} & pkt_data[100*k+1 +: 3]);
      flag_mux    = flag_mux    | (grant[k] & pkt_data[100*k]);
    end
  end

  assign pkt_pop   = grant[7:0];
  assign reg_pop   = grant[8];
  assign sweep_pop = grant[9];

  assign grant_valid   = |grant;
  assign grant_kind    = {grant[9], grant[8] | (grant[9] & sweep_scrub)};
  assign grant_index   = index_mux;
  assign grant_tag     = tag_mux;
  assign grant_arrival = arrival_mux;
  assign grant_payload = payload_mux;
  assign grant_epoch   = epoch_mux;
  assign grant_flag    = flag_mux;
  assign grant_profile = {2{grant[8]}} & reg_data[57:56];

endmodule
