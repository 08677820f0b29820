// ----------------------------------------------------------------------------
// wta_link_buffer.v  Two-entry buffer at the top end of a link
// ----------------------------------------------------------------------------

module wta_link_buffer (
  input         clk,
  input         rst,
  input         scan_en,
  input         init_busy,
  input         desc_valid,
  input  [99:0] desc_data,
  output        desc_ready,
  output        pkt_valid,
  output [99:0] head_data,
  input         pkt_pop,
  output        report_valid,
  input         report_pop,
  output [7:1]  epoch_held
);

  reg  [99:0] head;
  reg  [99:0] tail;
  reg         head_valid;
  reg         tail_valid;
  reg         ready;

  wire push;
  wire pop;

  assign push = desc_valid & ready;
  assign pop  = pkt_pop | report_pop;

  // --------------------------------------------------------------------------
  // Occupancy and ready
  // --------------------------------------------------------------------------

  // Ready is registered and counts no pop of this cycle, so a descriptor
  // that the partition offers next cycle always finds a free entry. The pop
  // is left out to keep the arbiter's grant off this path.
  wire head_valid_next;
  wire tail_valid_next;
  wire ready_next;
  wire gclk_control;

  assign head_valid_next = pop ? (tail_valid | push) : (head_valid | push);
  assign tail_valid_next = pop ? (tail_valid & push) : (tail_valid | (head_valid & push));
  assign ready_next      = ~init_busy & ~tail_valid & ~(head_valid & push);

  wta_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_control)
  );

  always @(posedge gclk_control) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready      <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The head is always entry 0, so the arbiter and the report read a
  // register. A pop moves the tail forward.
  wire head_load;
  wire tail_load;
  wire gclk_head;
  wire gclk_tail;

  assign head_load = pop ? (tail_valid | push) : (~head_valid & push);
  assign tail_load = push & (pop ? tail_valid : head_valid);

  wta_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_head)
  );

  wta_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_tail)
  );

  always @(posedge gclk_head) begin
    head <= tail_valid ? tail : desc_data;
  end

  always @(posedge gclk_tail) begin
    tail <= desc_data;
  end

  // Epochs of the timed packets held
  genvar value;
  generate
    for (value = 1; value < 8; value = value + 1) begin : g_held
      assign epoch_held[value] = (head_valid & ~head[99] & head[0] & (head[3:1] == value))
                               | (tail_valid & ~tail[99] & tail[0] & (tail[3:1] == value));
    end
  endgenerate

  assign desc_ready   = ready;
  assign pkt_valid    = head_valid & ~head[99];
  assign report_valid = head_valid & head[99];
  assign head_data    = head;

endmodule
