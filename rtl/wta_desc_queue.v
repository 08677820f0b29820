// ----------------------------------------------------------------------------
// wta_desc_queue.v  Descriptor queue, frame counters and link register
// ----------------------------------------------------------------------------

module wta_desc_queue #(
  parameter QUEUE_DEPTH = 8
) (
  input         clk,
  input         rst,
  input         scan_en,

  input         interval_mark,

  input         frame_valid,
  input  [1:0]  frame_class,
  input         frame_marker,
  input  [39:0] frame_arrival,
  input  [31:0] frame_offset,
  input  [2:0]  frame_epoch,
  input         frame_time_valid,

  input         hash_valid,
  input  [10:0] hash_index,
  input  [11:0] hash_tag,

  output        desc_valid,
  output [99:0] desc_data,
  input         desc_ready,

  output [7:1]  epoch_held
);

  localparam [1:0] CLASS_GOOD    = 2'd0;
  localparam [1:0] CLASS_ERROR   = 2'd1;
  localparam [1:0] CLASS_NON_RTP = 2'd2;

  function integer width_of;
    input integer count;
    integer       value;
    begin
      width_of = 1;
      for (value = 2; value < count; value = value * 2)
        width_of = width_of + 1;
    end
  endfunction

  localparam POINTER_BITS = width_of(QUEUE_DEPTH);
  localparam COUNT_BITS   = width_of(QUEUE_DEPTH + 1);
  localparam ENTRY_BITS   = 99;

  localparam integer LAST_SLOT  = QUEUE_DEPTH - 1;
  localparam integer FULL_COUNT = QUEUE_DEPTH;
  localparam SIDE_BITS    = 76;

  // --------------------------------------------------------------------------
  // Packet fields beside the hash
  // --------------------------------------------------------------------------

  // The hash takes two cycles, so the rest of the descriptor follows it
  // through two registers.
  wire                 good;
  wire                 side_control_clk;
  wire                 side1_clk;
  wire                 side2_clk;
  reg                  side1_valid;
  reg                  side2_valid;
  reg  [SIDE_BITS-1:0] side1;
  reg  [SIDE_BITS-1:0] side2;
  wire [ENTRY_BITS-1:0] entry_in;

  assign good = frame_valid & (frame_class == CLASS_GOOD);

  wta_clock_gate u_gate_side_control (
    .clk         (clk),
    .enable      (good | side1_valid | side2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (side_control_clk)
  );

  wta_clock_gate u_gate_side1 (
    .clk         (clk),
    .enable      (good),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (side1_clk)
  );

  wta_clock_gate u_gate_side2 (
    .clk         (clk),
    .enable      (side1_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (side2_clk)
  );

  always @(posedge side_control_clk) begin
    if (rst) begin
      side1_valid <= 1'b0;
      side2_valid <= 1'b0;
    end else begin
      side1_valid <= good;
      side2_valid <= side1_valid;
    end
  end

  always @(posedge side1_clk) begin
    if (good)
      side1 <= {frame_arrival, frame_offset, frame_epoch, frame_time_valid};
  end

  always @(posedge side2_clk) begin
    if (side1_valid)
      side2 <= side1;
  end

  assign entry_in = {hash_index, hash_tag, side2};

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  wire                    pointer_clk;
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [COUNT_BITS-1:0]   count;
  wire                    full;
  wire                    empty;
  wire                    push;
  wire                    drop;
  wire                    pop;
  wire                    send_report;
  wire                    out_load;
  reg                     report_pending;
  reg  [QUEUE_DEPTH-1:0]  entry_busy;
  wire [QUEUE_DEPTH-1:0]  entry_clk;
  wire [QUEUE_DEPTH-1:0]  entry_write;
  wire [QUEUE_DEPTH-1:0]  entry_read;
  wire [QUEUE_DEPTH*ENTRY_BITS-1:0] entries;
  wire [ENTRY_BITS-1:0]   head;

  assign full  = (count == FULL_COUNT[COUNT_BITS-1:0]);
  assign empty = (count == {COUNT_BITS{1'b0}});
  assign push  = hash_valid & !full;
  assign drop  = hash_valid & full;

  // The link register loads when the top takes its descriptor or when it is
  // empty and there is something to send. desc_ready comes straight from a
  // register at the top.
  assign out_load    = desc_valid ? desc_ready : (report_pending | !empty);
  assign send_report = out_load & report_pending;
  assign pop         = out_load & !report_pending & !empty;

  wta_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (push | pop),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer  <= {POINTER_BITS{1'b0}};
      count         <= {COUNT_BITS{1'b0}};
      entry_busy    <= {QUEUE_DEPTH{1'b0}};
    end else if (push | pop) begin
      entry_busy <= (entry_busy | entry_write) & ~entry_read;
      if (push)
        write_pointer <= (write_pointer == LAST_SLOT[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_SLOT[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      if (push & !pop)
        count <= count + 1'b1;
      else if (pop & !push)
        count <= count - 1'b1;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
      assign entry_write[slot] = push & (write_pointer == slot);
      assign entry_read[slot]  = pop & (read_pointer == slot);

      wta_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_write[slot]),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gclk        (entry_clk[slot])
      );

      reg [ENTRY_BITS-1:0] entry;

      always @(posedge entry_clk[slot]) begin
        if (entry_write[slot])
          entry <= entry_in;
      end

      assign entries[slot*ENTRY_BITS +: ENTRY_BITS] = entry;
    end
  endgenerate

  assign head = entries[read_pointer*ENTRY_BITS +: ENTRY_BITS];

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  // A frame in the cycle of the mark counts in the new interval. A report
  // still waiting at the next mark is added to, not replaced.
  wire        mark_clk;
  reg         mark;
  wire        counter_clk;
  wire        report_clk;
  wire [4:0]  increment;
  wire [79:0] report_fields;
  wire        report_kept;

  assign increment[4] = good;
  assign increment[3] = frame_valid & (frame_class == CLASS_ERROR);
  assign increment[2] = frame_valid & (frame_class == CLASS_NON_RTP);
  assign increment[1] = drop;
  assign increment[0] = good & frame_marker;

  assign report_kept = report_pending & !send_report;

  wta_clock_gate u_gate_mark (
    .clk         (clk),
    .enable      (interval_mark | mark),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (mark_clk)
  );

  always @(posedge mark_clk) begin
    if (rst)
      mark <= 1'b0;
    else
      mark <= interval_mark;
  end

  wta_clock_gate u_gate_counter (
    .clk         (clk),
    .enable      (frame_valid | drop | mark),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  wta_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (mark),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  genvar field;
  generate
    for (field = 0; field < 5; field = field + 1) begin : g_counter
      reg  [15:0] counter;
      reg  [15:0] report;
      wire [16:0] count_sum;
      wire [16:0] report_sum;
      wire [15:0] count_next;
      wire [15:0] report_next;

      assign count_sum   = {1'b0, counter} + {16'd0, increment[field]};
      assign count_next  = count_sum[16] ? 16'hFFFF : count_sum[15:0];
      assign report_sum  = {1'b0, report} + {1'b0, counter};
      assign report_next = !report_kept ? counter : (report_sum[16] ? 16'hFFFF : report_sum[15:0]);

      always @(posedge counter_clk) begin
        if (rst)
          counter <= 16'd0;
        else if (mark)
          counter <= {15'd0, increment[field]};
        else if (frame_valid | drop)
          counter <= count_next;
      end

      always @(posedge report_clk) begin
        if (mark)
          report <= report_next;
      end

      assign report_fields[16*field +: 16] = report;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  wire        out_clk;
  reg         out_valid;
  reg  [99:0] out_data;
  wire [99:0] report_word;

  assign report_word = {1'b1, 19'd0, report_fields};

  wta_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= report_pending | !empty;
      if (report_pending)
        out_data <= report_word;
      else
        out_data <= {1'b0, head};
    end
  end

  // Pending report
  wire report_control_clk;

  wta_clock_gate u_gate_report_control (
    .clk         (clk),
    .enable      (mark | send_report),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (report_control_clk)
  );

  always @(posedge report_control_clk) begin
    if (rst)
      report_pending <= 1'b0;
    else if (mark)
      report_pending <= 1'b1;
    else if (send_report)
      report_pending <= 1'b0;
  end

  assign desc_valid = out_valid;
  assign desc_data  = out_data;

  // --------------------------------------------------------------------------
  // Epochs of the timed descriptors held
  // --------------------------------------------------------------------------

  reg [7:1] held;
  integer   value;
  integer   k;

  always @* begin
    for (value = 1; value < 8; value = value + 1) begin
      held[value] = (side1_valid & side1[0] & (side1[3:1] == value[2:0]))
                  | (side2_valid & side2[0] & (side2[3:1] == value[2:0]))
                  | (out_valid & ~out_data[99] & out_data[0] & (out_data[3:1] == value[2:0]));
      for (k = 0; k < QUEUE_DEPTH; k = k + 1)
        held[value] = held[value] | (entry_busy[k] & entries[k*ENTRY_BITS] & (entries[k*ENTRY_BITS+1 +: 3] == value[2:0]));
    end
  end

  assign epoch_held = held;

endmodule
