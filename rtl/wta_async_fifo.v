// ----------------------------------------------------------------------------
// wta_async_fifo.v  Gray-pointer FIFO from rx_clk to core_clk
// ----------------------------------------------------------------------------

module wta_async_fifo #(
  parameter WIDTH     = 219,
  // Word bits read by the held-epoch view: a valid flag and a 3-bit epoch
  parameter VALID_BIT = 3,
  parameter EPOCH_LSB = 4
) (
  input              write_clk,
  input              write_rst,
  input              read_clk,
  input              read_rst,
  input              scan_en,

  input              write_valid,
  input  [WIDTH-1:0] write_data,

  output             read_valid,
  output [WIDTH-1:0] read_data,

  output [7:1]       slot_held
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each side is also held in reset by the other side's reset, so the two
  // pointers always restart together.
  wire read_rst_write;
  wire write_rst_read;
  wire write_side_rst;
  wire read_side_rst;

  wta_sync u_read_reset_sync (
    .clk (write_clk),
    .d   (read_rst),
    .q   (read_rst_write)
  );

  wta_sync u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst),
    .q   (write_rst_read)
  );

  assign write_side_rst = write_rst | read_rst_write;
  assign read_side_rst  = read_rst | write_rst_read;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // The write side has no full flag. The read side takes one word per
  // core_clk cycle and is never held, so a word is read and its slot seen
  // free again within 3 core cycles and 3 rx cycles, before the write side
  // can come round the four slots even at one word per rx cycle.
  wire             pointer_clk;
  reg  [2:0]       write_count;
  reg  [2:0]       write_gray;
  wire [2:0]       write_count_next;
  reg  [WIDTH-1:0] slot0;
  reg  [WIDTH-1:0] slot1;
  reg  [WIDTH-1:0] slot2;
  reg  [WIDTH-1:0] slot3;
  wire [3:0]       slot_write;
  wire [3:0]       slot_clk;

  assign write_count_next = write_count + 3'd1;

  wta_clock_gate u_gate_write_pointer (
    .clk         (write_clk),
    .enable      (write_valid),
    .reset       (write_side_rst),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (write_side_rst) begin
      write_count <= 3'd0;
      write_gray  <= 3'd0;
    end else if (write_valid) begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ {1'b0, write_count_next[2:1]};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign slot_write[slot] = write_valid & !write_side_rst & (write_count[1:0] == slot);

      wta_clock_gate u_gate_slot (
        .clk         (write_clk),
        .enable      (slot_write[slot]),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gclk        (slot_clk[slot])
      );
    end
  endgenerate

  always @(posedge slot_clk[0]) begin
    if (slot_write[0])
      slot0 <= write_data;
  end

  always @(posedge slot_clk[1]) begin
    if (slot_write[1])
      slot1 <= write_data;
  end

  always @(posedge slot_clk[2]) begin
    if (slot_write[2])
      slot2 <= write_data;
  end

  always @(posedge slot_clk[3]) begin
    if (slot_write[3])
      slot3 <= write_data;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wire [2:0]       write_gray_read;
  reg  [2:0]       read_gray_q;
  wire             read_control_clk;
  wire             read_data_clk;
  reg  [2:0]       read_count;
  wire [2:0]       read_gray;
  wire             not_empty;
  reg              out_valid;
  reg  [WIDTH-1:0] out_data;
  reg  [WIDTH-1:0] head;

  wta_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_read)
  );

  wire [2:0] read_count_next;
  wire [2:0] read_gray_next;

  assign read_gray       = read_count ^ {1'b0, read_count[2:1]};
  assign read_count_next = read_count + 3'd1;
  assign read_gray_next  = read_count_next ^ {1'b0, read_count_next[2:1]};
  assign not_empty = (read_gray != write_gray_read);

  always @(*) begin
    case (read_count[1:0])
      2'd0:    head = slot0;
      2'd1:    head = slot1;
      2'd2:    head = slot2;
      default: head = slot3;
    endcase
  end

  wta_clock_gate u_gate_read_control (
    .clk         (read_clk),
    .enable      (not_empty | out_valid),
    .reset       (read_side_rst),
    .test_enable (scan_en),
    .gclk        (read_control_clk)
  );

  wta_clock_gate u_gate_read_data (
    .clk         (read_clk),
    .enable      (not_empty),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always @(posedge read_control_clk) begin
    if (read_side_rst) begin
      read_count  <= 3'd0;
      read_gray_q <= 3'd0;
      out_valid   <= 1'b0;
    end else if (not_empty | out_valid) begin
      out_valid <= not_empty;
      if (not_empty) begin
        read_count  <= read_count + 3'd1;
        read_gray_q <= read_gray_next;
      end
    end
  end

  always @(posedge read_data_clk) begin
    if (not_empty)
      out_data <= head;
  end

  assign read_valid = out_valid;
  assign read_data  = out_data;

  // --------------------------------------------------------------------------
  // Occupancy seen from the write side
  // --------------------------------------------------------------------------

  // A slot counts as busy from its write until the read pointer that passed
  // it is back through a synchronizer, so it overlaps the read side's copy.
  wire [2:0] read_gray_write;
  wire [2:0] read_count_write;
  wire [2:0] used;

  wta_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_write)
  );

  assign read_count_write = {read_gray_write[2],
                             read_gray_write[2] ^ read_gray_write[1],
                             read_gray_write[2] ^ read_gray_write[1] ^ read_gray_write[0]};
  assign used             = write_count - read_count_write;

  // Epoch values carried by a busy slot whose word has its valid flag set
  wire [3:0]       slot_busy;
  wire [4*WIDTH-1:0] slot_words;

  assign slot_words = {slot3, slot2, slot1, slot0};

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_busy
      localparam [1:0] INDEX = slot;
      wire       [1:0] age;

      assign age             = INDEX - read_count_write[1:0];
      assign slot_busy[slot] = ({1'b0, age} < used);
    end
  endgenerate

  reg [7:1] held;
  integer   value;
  integer   k;

  always @* begin
    for (value = 1; value < 8; value = value + 1) begin
      held[value] = 1'b0;
      for (k = 0; k < 4; k = k + 1)
        held[value] = held[value]
                    | (slot_busy[k] & slot_words[k*WIDTH+VALID_BIT]
                       & (slot_words[k*WIDTH+EPOCH_LSB +: 3] == value[2:0]));
    end
  end

  assign slot_held = held;

endmodule
