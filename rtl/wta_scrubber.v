// ----------------------------------------------------------------------------
// wta_scrubber.v  Epoch clearing and arrival ageing of flow rows
// ----------------------------------------------------------------------------

module wta_scrubber (
  input         clk,
  input         rst,

  input         epoch_toggle,
  input  [2:0]  tod_upcoming,
  output [7:1]  epoch_clean,
  input  [7:1]  epoch_held,

  input         note_valid,
  input  [2:0]  note_epoch,

  input         sweep_valid,
  input  [10:0] sweep_index,
  output        sweep_pop,

  input         request_pop,
  output        request_valid,
  output [10:0] request_index,
  output        request_scrub,
  output [2:0]  request_target,
  output        request_age
);

  localparam [10:0] LAST_INDEX = 11'd2047;

  // --------------------------------------------------------------------------
  // Next epoch of the ToD unit
  // --------------------------------------------------------------------------

  // The ToD unit flips epoch_toggle with each new epoch and holds the value
  // that comes after it for at least one tod_clk cycle, so it is stable when
  // the synchronized toggle loads it here.
  wire       toggle_synced;
  reg        toggle_seen;
  reg  [2:0] next;

  wta_sync u_toggle_sync (
    .clk (clk),
    .d   (epoch_toggle),
    .q   (toggle_synced)
  );

  always @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      next        <= 3'd2;
    end else if (toggle_synced != toggle_seen) begin
      toggle_seen <= toggle_synced;
      next        <= tod_upcoming;
    end
  end

  // --------------------------------------------------------------------------
  // Clean epochs and the clearing pass
  // --------------------------------------------------------------------------

  // clean[v] is set while no timed packet with epoch v has been granted since
  // the last clearing pass over v, so that no row holds epoch v. A timed
  // packet granted with epoch v clears it. Only the end of a pass over every
  // index, which sets each row holding the target epoch to 0, sets it again,
  // unless such a packet was granted during the pass. Only the epoch that the
  // ToD unit takes next is cleared.
  reg  [7:1]  clean;
  reg         clearing;
  reg  [2:0]  target;
  reg  [10:0] clear_index;
  reg         rewritten;
  wire        clear_pop;
  wire        pass_end;
  wire        target_noted;

  // One-hot epochs; bit 0 stands for epoch 0, which no row needs cleared
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0]  noted;
  wire [7:0]  next_bit;
  wire [7:0]  target_bit;
  // verilator lint_on UNUSEDSIGNAL

  assign noted        = {8{note_valid}} & (8'd1 << note_epoch);
  assign next_bit     = 8'd1 << next;
  assign target_bit   = 8'd1 << target;
  assign target_noted = |(noted[7:1] & target_bit[7:1]);
  assign pass_end     = clear_pop & (clear_index == LAST_INDEX);

  always @(posedge clk) begin
    if (rst) begin
      clean       <= 7'h7f;
      clearing    <= 1'b0;
      target      <= 3'd0;
      clear_index <= 11'd0;
      rewritten   <= 1'b0;
    end else begin
      clean <= (clean & ~noted[7:1]) | ({7{pass_end & ~rewritten & ~target_noted}} & target_bit[7:1]);
      if (~clearing) begin
        if (~|(clean & next_bit[7:1])) begin
          clearing    <= 1'b1;
          target      <= next;
          clear_index <= 11'd0;
          rewritten   <= 1'b0;
        end
      end else begin
        rewritten <= rewritten | target_noted;
        if (clear_pop) begin
          clear_index <= clear_index + 11'd1;
        end
        if (pass_end) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // The ToD unit sees a value as clean only while no timed descriptor on its
  // way to the engine carries it. Stage R's packet is counted here, so the
  // value stays held until its clean bit is cleared.
  reg [7:1] clean_free;

  always @(posedge clk) begin
    if (rst)
      clean_free <= 7'h7f;
    else
      clean_free <= clean & ~epoch_held & ~noted[7:1];
  end

  assign epoch_clean = clean_free;

  // --------------------------------------------------------------------------
  // Ageing
  // --------------------------------------------------------------------------

  // One row every 2^14 cycles, so a full pass takes 2^25 cycles. The first
  // visit after a timed packet marks the row seen and the next marks it
  // aged, so an aged row has been silent for at least 2^24 ns and at most
  // about 2^26 ns.
  reg  [14:0] age_wait;
  reg  [10:0] age_index;
  wire        age_due;
  wire        age_pop;

  assign age_due = age_wait[14];

  always @(posedge clk) begin
    if (rst) begin
      age_wait  <= 15'd0;
      age_index <= 11'd0;
    end else if (age_pop) begin
      age_wait  <= 15'd0;
      age_index <= age_index + 11'd1;
    end else if (~age_due) begin
      age_wait  <= age_wait + 15'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Shared request of the sweeper's arbiter slot
  // --------------------------------------------------------------------------

  // The sweep and the scrub take turns while both wait, so neither stalls
  // the other for more than one grant.
  reg  turn;
  wire scrub_valid;
  wire select;

  assign scrub_valid = age_due | clearing;
  assign select      = scrub_valid & (~sweep_valid | turn);
  assign age_pop     = request_pop & select & age_due;
  assign clear_pop   = request_pop & select & ~age_due;

  always @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (request_pop) begin
      turn <= ~select;
    end
  end

  assign sweep_pop      = request_pop & ~select;
  assign request_valid  = sweep_valid | scrub_valid;
  assign request_index  = ~select ? sweep_index : age_due ? age_index : clear_index;
  assign request_scrub  = select;
  assign request_target = {3{select & ~age_due}} & target;
  assign request_age    = select & age_due;

endmodule
