// ----------------------------------------------------------------------------
// wta_tod_unit.v  Time of day, media ticks and time bus
// ----------------------------------------------------------------------------

module wta_tod_unit (
  input         clk,
  input         rst,
  input         epoch_rst,
  input         scan_en,
  input  [63:0] tod_ns,
  input  [7:1]  epoch_clean,
  output        epoch_toggle,
  output [2:0]  epoch_upcoming,
  output [63:0] time_ns,
  output [31:0] time_ticks,
  output [23:0] time_residue,
  output [2:0]  time_epoch,
  output        time_valid
);

  // Residue unit is 1/900 ns, so one 90 kHz tick is 10,000,000 units
  localparam [23:0] TICK_UNITS    = 24'd10000000;
  localparam [13:0] NS_UNITS      = 14'd900;
  localparam [17:0] DIVISOR       = 18'd100000;
  localparam [4:0]  LAST_ROUND    = 5'd16;

  localparam [1:0]  STATE_RESTART = 2'd0;
  localparam [1:0]  STATE_DIVIDE  = 2'd1;
  localparam [1:0]  STATE_CATCHUP = 2'd2;
  localparam [1:0]  STATE_TRACK   = 2'd3;

  reg  [63:0] sample_ns;
  reg  [63:0] bus_ns;
  reg  [31:0] ticks;
  reg  [23:0] residue;
  reg  [2:0]  epoch;
  reg         toggle;
  reg  [2:0]  upcoming;
  reg         pending;
  reg         valid;
  reg  [1:0]  state;
  reg  [9:0]  lag;
  reg  [67:0] dividend;
  reg  [16:0] remainder;
  reg  [4:0]  round;

  // --------------------------------------------------------------------------
  // West-edge register and bus time
  // --------------------------------------------------------------------------

  // The bus time is the sample of the edge before, whatever the state.
  // Ticks and residue belong to a time lag ns behind it, and time_valid
  // rises in the cycle that lag returns to 0.
  wire gclk_sample;

  wta_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (1'b1),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_sample)
  );

  always @(posedge gclk_sample) begin
    sample_ns <= tod_ns;
    if (rst) begin
      bus_ns <= 64'd0;
    end else begin
      bus_ns <= sample_ns;
    end
  end

  // --------------------------------------------------------------------------
  // Step detection
  // --------------------------------------------------------------------------

  // A backward step, and the wrap of the 64-bit count, borrow, so they read
  // as large and ticks always follow the count's own value.
  wire [64:0] advance;
  wire        step;

  assign advance = {1'b0, sample_ns} - {1'b0, bus_ns};
  assign step    = (state == STATE_RESTART) | (|advance[64:4]);

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  // Each step owes one new epoch. The value that comes next is taken once its
  // clean bit says that no row and no descriptor on its way to the engine
  // carries it. Steps while one is owed add none, since no valid time lies
  // between them. time_valid stays low while an epoch is owed. Only the core
  // reset returns the epoch to 1, and a tod reset forces a restart, which owes
  // an epoch like any other step.
  wire [7:1] clean_synced;
  wire [2:0] next_epoch;
  wire       owed;
  wire       epoch_take;
  wire       owed_after;
  wire       gclk_owed;
  wire       gclk_epoch;
  reg  [1:0] since_take;
  wire       spaced;
  wire       gclk_spacing;

  wta_sync #(.WIDTH(7)) u_clean_sync (
    .clk (clk),
    .d   (epoch_clean),
    .q   (clean_synced)
  );

  assign next_epoch = (epoch == 3'd7) ? 3'd1 : epoch + 3'd1;
  assign owed       = step | pending;
  assign epoch_take = owed & clean_synced[next_epoch] & spaced & ~rst;
  assign owed_after = owed & ~epoch_take;

  // Takes are at least four cycles apart, so a value comes round no sooner
  // than 24 cycles after the bus last carried it with valid time. That is
  // longer than a port needs to report the value as held, which closes the
  // window between the time copies and the clean bits.
  assign spaced = (since_take == 2'd3);

  wta_clock_gate u_gate_spacing (
    .clk         (clk),
    .enable      (epoch_take | ~spaced),
    .reset       (epoch_rst),
    .test_enable (scan_en),
    .gclk        (gclk_spacing)
  );

  always @(posedge gclk_spacing) begin
    if (epoch_rst) begin
      since_take <= 2'd3;
    end else if (epoch_take) begin
      since_take <= 2'd0;
    end else begin
      since_take <= since_take + 2'd1;
    end
  end

  wta_clock_gate u_gate_owed (
    .clk         (clk),
    .enable      (owed),
    .reset       (epoch_rst),
    .test_enable (scan_en),
    .gclk        (gclk_owed)
  );

  always @(posedge gclk_owed) begin
    if (epoch_rst) begin
      pending <= 1'b0;
    end else begin
      pending <= owed_after;
    end
  end

  // The scrubber gets the value that comes after the new epoch from a
  // register of its own, so that the time bus keeps the repeater chain as
  // its only load
  wta_clock_gate u_gate_epoch (
    .clk         (clk),
    .enable      (epoch_take),
    .reset       (epoch_rst),
    .test_enable (scan_en),
    .gclk        (gclk_epoch)
  );

  always @(posedge gclk_epoch) begin
    if (epoch_rst) begin
      epoch    <= 3'd1;
      upcoming <= 3'd2;
      toggle   <= 1'b0;
    end else begin
      epoch    <= next_epoch;
      upcoming <= (next_epoch == 3'd7) ? 3'd1 : next_epoch + 3'd1;
      toggle   <= ~toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Tracking and catch-up
  // --------------------------------------------------------------------------

  wire        following;
  wire [9:0]  behind;
  wire        caught_up;
  wire [3:0]  increment;
  wire [23:0] residue_sum;
  wire        tick_carry;
  wire [23:0] residue_next;
  wire [9:0]  lag_next;

  assign following       = (state == STATE_CATCHUP) | (state == STATE_TRACK);
  assign behind          = lag + {6'd0, advance[3:0]};
  assign caught_up       = ~|behind[9:4];
  assign increment       = caught_up ? behind[3:0] : 4'd15;
  assign residue_sum     = residue + {10'd0, {10'd0, increment} * NS_UNITS};
  assign tick_carry      = residue_sum >= TICK_UNITS;
  assign residue_next    = tick_carry ? residue_sum - TICK_UNITS : residue_sum;
  assign lag_next        = following ? behind - {6'd0, increment} : behind;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // Restoring division of 9 * ns by 100,000, four quotient bits a round.
  // The quotient bits enter the dividend register from below, so after 17
  // rounds its low 32 bits are the ticks modulo 2^32.
  wire [17:0] partial0;
  wire [17:0] partial1;
  wire [17:0] partial2;
  wire [17:0] partial3;
  wire [3:0]  quotient;
  wire [16:0] remainder0;
  wire [16:0] remainder1;
  wire [16:0] remainder2;
  wire [16:0] remainder3;
  wire [67:0] dividend_next;
  wire [67:0] dividend_start;
  wire [23:0] residue_start;
  wire        divide_last;

  assign partial0    = {remainder, dividend[67]};
  assign quotient[3] = partial0 >= DIVISOR;
  assign remainder0  = quotient[3] ? partial0[16:0] - DIVISOR[16:0] : partial0[16:0];

  assign partial1    = {remainder0, dividend[66]};
  assign quotient[2] = partial1 >= DIVISOR;
  assign remainder1  = quotient[2] ? partial1[16:0] - DIVISOR[16:0] : partial1[16:0];

  assign partial2    = {remainder1, dividend[65]};
  assign quotient[1] = partial2 >= DIVISOR;
  assign remainder2  = quotient[1] ? partial2[16:0] - DIVISOR[16:0] : partial2[16:0];

  assign partial3    = {remainder2, dividend[64]};
  assign quotient[0] = partial3 >= DIVISOR;
  assign remainder3  = quotient[0] ? partial3[16:0] - DIVISOR[16:0] : partial3[16:0];

  assign dividend_next  = {dividend[63:0], quotient};
  assign dividend_start = {4'd0, sample_ns} + {1'b0, sample_ns, 3'd0};
  assign residue_start  = {1'b0, remainder3, 6'd0} + {2'd0, remainder3, 5'd0} + {5'd0, remainder3, 2'd0};
  assign divide_last    = (state == STATE_DIVIDE) & (round == LAST_ROUND);

  // --------------------------------------------------------------------------
  // Media time
  // --------------------------------------------------------------------------

  wire gclk_media;
  wire media_load;

  assign media_load = ~step & (following | divide_last);

  wta_clock_gate u_gate_media (
    .clk         (clk),
    .enable      (media_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_media)
  );

  always @(posedge gclk_media) begin
    if (rst) begin
      ticks   <= 32'd0;
      residue <= 24'd0;
    end else begin
      if (divide_last) begin
        ticks   <= dividend_next[31:0];
        residue <= residue_start;
      end else begin
        ticks   <= ticks + {31'd0, tick_carry};
        residue <= residue_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence control
  // --------------------------------------------------------------------------

  wire gclk_control;
  wire control_load;

  assign control_load = step | (state != STATE_TRACK) | ~valid;

  wta_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_control)
  );

  always @(posedge gclk_control) begin
    if (rst) begin
      state <= STATE_RESTART;
      valid <= 1'b0;
      lag   <= 10'd0;
    end else begin
      if (step) begin
        state <= STATE_DIVIDE;
        valid <= 1'b0;
        lag   <= 10'd0;
      end else begin
        lag <= lag_next;
        if (divide_last) begin
          state <= STATE_CATCHUP;
        end else if (following & caught_up) begin
          state <= STATE_TRACK;
          valid <= ~owed_after;
        end
      end
    end
  end

  wire gclk_divide;
  wire divide_load;

  assign divide_load = step | (state == STATE_DIVIDE);

  wta_clock_gate u_gate_divide (
    .clk         (clk),
    .enable      (divide_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_divide)
  );

  always @(posedge gclk_divide) begin
    if (rst) begin
      round <= 5'd0;
    end else begin
      if (step) begin
        dividend  <= dividend_start;
        remainder <= 17'd0;
        round     <= 5'd0;
      end else begin
        dividend  <= dividend_next;
        remainder <= remainder3;
        round     <= round + 5'd1;
      end
    end
  end

  assign time_ns      = bus_ns;
  assign time_ticks   = ticks;
  assign time_residue = residue;
  assign time_epoch   = epoch;
  assign epoch_toggle = toggle;
  assign epoch_upcoming = upcoming;
  assign time_valid   = valid;

endmodule
