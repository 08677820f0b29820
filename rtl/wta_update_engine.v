// ----------------------------------------------------------------------------
// wta_update_engine.v  Read-modify-write pipeline of the flow state
// ----------------------------------------------------------------------------

module wta_update_engine (
  input          clk,
  input          rst,
  input          scan_en,

  input          grant_valid,
  input  [1:0]   grant_kind,
  input  [10:0]  grant_index,
  input  [11:0]  grant_tag,
  input  [39:0]  grant_arrival,
  input  [31:0]  grant_payload,
  input  [2:0]   grant_epoch,
  input          grant_flag,
  input  [1:0]   grant_profile,
  output         slot_valid,
  output [10:0]  slot_index,
  output         note_valid,
  output [2:0]   note_epoch,

  input  [191:0] cfg_profiles,
  input  [223:0] cfg_offset_edges,
  input  [167:0] cfg_gap_edges,

  output [7:0]   bank_read,
  output [7:0]   read_row,
  output [7:0]   bank_write,
  output [7:0]   write_row,
  output [447:0] write_data,
  input  [447:0] read_low,
  input  [447:0] read_high,

  output         rec_valid,
  output [10:0]  rec_index,
  output         rec_flow_valid,
  output [11:0]  rec_tag,
  output [63:0]  rec_peak,
  output [255:0] rec_hist,
  output         init_busy
);

  // --------------------------------------------------------------------------
  // Operations and row fields
  // --------------------------------------------------------------------------

  localparam [1:0] KIND_PACKET   = 2'd0;
  localparam [1:0] KIND_REGISTER = 2'd1;
  localparam [1:0] KIND_SWEEP    = 2'd2;
  localparam [1:0] KIND_SCRUB    = 2'd3;

  // A row is the three words side by side: state 127:0, peak 191:128 and
  // histograms 447:192, as on the bank bus
  localparam VALID_BIT  = 0;
  localparam TAG_LSB    = 1;
  localparam LAST_LSB   = 13;
  localparam CB_LSB     = 53;
  localparam VRX_LSB    = 73;
  localparam CBR_LSB    = 93;
  localparam VRXR_LSB   = 109;
  localparam EPOCH_LSB  = 125;
  localparam CBPK_LSB   = 128;
  localparam VRXPK_LSB  = 140;
  localparam CBOV_LSB   = 152;
  localparam VRXOV_LSB  = 164;
  localparam NOTIME_LSB = 176;
  localparam PROF_LSB   = 186;
  localparam SEEN_BIT   = 188;
  localparam AGED_BIT   = 189;
  localparam HIST_LSB   = 192;

  // Fields taken at D, levels, counts and bins
  localparam [447:0] FIXED_FIELDS = {256'd0, 2'd0, 2'b11, 2'b11, 58'd0, {35{1'b1}}, 40'd0, {53{1'b1}}};
  localparam [447:0] LEVEL_FIELDS = {256'd0, 64'd0, 35'd0, {40{1'b1}}, 53'd0};
  localparam [447:0] COUNT_FIELDS = {256'd0, 6'd0, {58{1'b1}}, 128'd0};
  localparam [447:0] HIST_FIELDS  = {{256{1'b1}}, 192'd0};

  integer k;

  // --------------------------------------------------------------------------
  // Init pass
  // --------------------------------------------------------------------------

  // After reset every row of every bank is written with zeros, one row per
  // cycle in all eight banks at once, before the arbiter grants anything.
  reg       init_busy_q;
  reg       init_write;
  reg [7:0] init_row;
  wire      gclk_init;

  wta_clock_gate u_gate_init (
    .clk         (clk),
    .enable      (init_busy_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_init)
  );

  always @(posedge gclk_init) begin
    if (rst) begin
      init_busy_q <= 1'b1;
      init_write  <= 1'b0;
      init_row    <= 8'd0;
    end else if (init_busy_q) begin
      init_busy_q <= ~(init_write & (init_row == 8'hff));
      init_write  <= ~(init_write & (init_row == 8'hff));
      init_row    <= init_row + {7'd0, init_write};
    end
  end

  assign init_busy = init_busy_q;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // Each name ends in the stage that reads the register. Data registers
  // take their stage's valid bit as the gate enable and have no load term,
  // which saves a multiplexer on every flop.
  reg          valid_r;
  reg          valid_d;
  reg          valid_e1;
  reg          valid_e2;
  reg          valid_u;
  reg          valid_p;
  reg          valid_w;
  reg  [7:0]   bank_read_q;
  reg  [7:0]   bank_write_q;

  reg  [1:0]   kind_r;
  reg  [10:0]  index_r;
  reg  [11:0]  tag_r;
  reg  [39:0]  arrival_r;
  reg  [31:0]  payload_r;
  reg  [2:0]   epoch_r;
  reg          flag_r;
  reg  [1:0]   profile_r;
  reg  [6:1]   match_r;
  reg          superseded_r;

  reg  [1:0]   kind_d;
  reg  [10:0]  index_d;
  reg  [11:0]  tag_d;
  reg  [39:0]  arrival_d;
  reg  [31:0]  payload_d;
  reg  [2:0]   epoch_d;
  reg          flag_d;
  reg  [1:0]   profile_d;
  reg  [6:1]   match_d;
  reg          superseded_d;
  reg  [2:0]   offset_bin_d;
  reg  [6:0]   forward_d;
  reg          forward_any_d;

  reg  [1:0]   kind_e1;
  reg  [10:0]  index_e1;
  reg  [11:0]  tag_e1;
  reg  [39:0]  arrival_e1;
  reg  [2:0]   epoch_e1;
  reg          flag_e1;
  reg  [6:1]   match_e1;
  reg          superseded_e1;
  reg  [2:0]   offset_bin_e1;
  reg  [447:0] row_e1;

  reg  [1:0]   kind_e2;
  reg  [10:0]  index_e2;
  reg  [2:1]   match_e2;
  reg          superseded_e2;
  reg  [2:0]   offset_bin_e2;
  reg  [2:0]   gap_bin_e2;
  reg          update_e2;
  reg          no_time_e2;
  reg          first_e2;
  reg          gap_large_e2;
  reg  [39:0]  cb_sum_e2;
  reg  [39:0]  cb_carry_e2;
  reg  [15:0]  cb_residue_e2;
  reg  [39:0]  vrx_sum_e2;
  reg  [39:0]  vrx_carry_e2;
  reg  [15:0]  vrx_residue_e2;
  reg  [5:0]   level_select_e2;
  reg  [5:0]   hist_select_e2;
  reg  [4:0]   count_select_e2;
  reg  [447:0] row_e2;

  reg  [1:0]   kind_u;
  reg  [10:0]  index_u;
  reg          near_u;
  reg          superseded_u;
  reg          update_u;
  reg          no_time_u;
  reg  [21:0]  cb_delta_u;
  reg  [21:0]  vrx_delta_u;
  reg  [15:0]  increment_u;
  reg          level_take_u;
  reg          hist_take_u;
  reg          hist_keep_u;
  reg          count_take_u;
  reg          count_keep_u;
  reg  [447:0] row_u;

  reg  [1:0]   kind_p;
  reg  [10:0]  index_p;
  reg          superseded_p;
  reg          update_p;
  reg          no_time_p;
  reg          count_take_p;
  reg          count_keep_p;
  reg  [447:0] row_p;

  reg  [1:0]   kind_w;
  reg  [10:0]  index_w;
  reg  [447:0] row_w;

  // --------------------------------------------------------------------------
  // Stage A: index match against the operations in flight
  // --------------------------------------------------------------------------

  // match[d] marks the operation granted d cycles earlier on the same index.
  // A registration reads nothing, so its own matches are cleared, but it
  // still supersedes the older operations.
  wire [6:1] same_index;
  wire [6:1] newer;
  wire       grant_reads;

  assign same_index[1] = valid_r  & (grant_index == index_r);
  assign same_index[2] = valid_d  & (grant_index == index_d);
  assign same_index[3] = valid_e1 & (grant_index == index_e1);
  assign same_index[4] = valid_e2 & (grant_index == index_e2);
  assign same_index[5] = valid_u  & (grant_index == index_u);
  assign same_index[6] = valid_p  & (grant_index == index_p);

  assign newer       = {6{grant_valid}} & same_index;
  assign grant_reads = grant_kind != KIND_REGISTER;

  // The write of the operation in P meets the read of this grant next cycle
  assign slot_valid = valid_p & ~superseded_p;
  assign slot_index = index_p;

  // Epochs that timed packets may write, for the scrubber
  assign note_valid = valid_r & (kind_r == KIND_PACKET) & flag_r;
  assign note_epoch = epoch_r;

  // --------------------------------------------------------------------------
  // Valid bits and bank selects
  // --------------------------------------------------------------------------

  wire       any_valid;
  wire       write_keep;
  wire [7:0] grant_bank;
  wire [7:0] write_bank;
  wire       gclk_valid;

  assign any_valid  = grant_valid | valid_r | valid_d | valid_e1 | valid_e2 | valid_u | valid_p | valid_w;
  assign write_keep = valid_p & ~superseded_p & ~newer[6];
  assign grant_bank = 8'd1 << grant_index[2:0];
  assign write_bank = 8'd1 << index_p[2:0];

  wta_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (any_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (gclk_valid)
  );

  always @(posedge gclk_valid) begin
    if (rst) begin
      valid_r      <= 1'b0;
      valid_d      <= 1'b0;
      valid_e1     <= 1'b0;
      valid_e2     <= 1'b0;
      valid_u      <= 1'b0;
      valid_p      <= 1'b0;
      valid_w      <= 1'b0;
      bank_read_q  <= 8'd0;
      bank_write_q <= 8'd0;
    end else if (any_valid) begin
      valid_r      <= grant_valid;
      valid_d      <= valid_r;
      valid_e1     <= valid_d;
      valid_e2     <= valid_e1;
      valid_u      <= valid_e2;
      valid_p      <= valid_u;
      valid_w      <= valid_p;
      bank_read_q  <= {8{grant_valid}} & grant_bank;
      bank_write_q <= {8{write_keep}} & write_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A to R
  // --------------------------------------------------------------------------

  wire gclk_r;

  wta_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (grant_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_r)
  );

  always @(posedge gclk_r) begin
    kind_r       <= grant_kind;
    index_r      <= grant_index;
    tag_r        <= grant_tag;
    arrival_r    <= grant_arrival;
    payload_r    <= grant_payload;
    epoch_r      <= grant_epoch;
    flag_r       <= grant_flag;
    profile_r    <= grant_profile;
    match_r      <= {6{grant_reads}} & same_index;
    superseded_r <= 1'b0;
  end

  assign bank_read = bank_read_q;
  assign read_row  = index_r[10:3];

  // --------------------------------------------------------------------------
  // Stage R: offset bin and the source of the fields taken at D
  // --------------------------------------------------------------------------

  // Bin k counts values at or above edge k, compared as signed numbers
  reg [2:0] offset_bin;

  always @* begin
    offset_bin = 3'd0;
    for (k = 0; k < 7; k = k + 1) begin
      offset_bin = offset_bin + {2'd0, ($signed(payload_r) >= $signed(cfg_offset_edges[32*k +: 32]))};
    end
  end

  // One-hot source: 0 the registration's own fields, d the youngest match
  wire [6:0] forward_source;

  assign forward_source[0] = kind_r == KIND_REGISTER;
  assign forward_source[1] = match_r[1];
  assign forward_source[2] = match_r[2] & ~match_r[1];
  assign forward_source[3] = match_r[3] & ~(|match_r[2:1]);
  assign forward_source[4] = match_r[4] & ~(|match_r[3:1]);
  assign forward_source[5] = match_r[5] & ~(|match_r[4:1]);
  assign forward_source[6] = match_r[6] & ~(|match_r[5:1]);

  wire gclk_d;

  wta_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (valid_r),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_d)
  );

  always @(posedge gclk_d) begin
    kind_d        <= kind_r;
    index_d       <= index_r;
    tag_d         <= tag_r;
    arrival_d     <= arrival_r;
    payload_d     <= payload_r;
    epoch_d       <= epoch_r;
    flag_d        <= flag_r;
    profile_d     <= profile_r;
    match_d       <= match_r;
    superseded_d  <= superseded_r | newer[1];
    offset_bin_d  <= offset_bin;
    forward_d     <= forward_source;
    forward_any_d <= |forward_source;
  end

  // --------------------------------------------------------------------------
  // Stage D: read return and the fields that no packet changes
  // --------------------------------------------------------------------------

  wire [447:0] read_data;
  wire [447:0] last_first;
  wire [447:0] last_second;
  wire [447:0] last_third;
  wire [447:0] written_e1;
  wire [447:0] register_row;
  reg  [447:0] fixed_forward;
  wire [447:0] row_d;

  assign read_data = read_low | read_high;

  // A registration writes its own fields; a removal writes zeros
  assign register_row[VALID_BIT]             = flag_d;
  assign register_row[TAG_LSB +: 12]         = {12{flag_d}} & tag_d;
  assign register_row[LAST_LSB +: 80]        = 80'd0;
  assign register_row[CBR_LSB +: 32]         = {32{flag_d}} & {payload_d[15:0], payload_d[31:16]};
  assign register_row[EPOCH_LSB +: 3]        = 3'd0;
  assign register_row[PROF_LSB - 1:128]      = 58'd0;
  assign register_row[PROF_LSB +: 2]         = {2{flag_d}} & profile_d;
  assign register_row[447:PROF_LSB + 2]      = 260'd0;

  // The source of distance 1 is still in E1 and decides there what it writes
  always @* begin
    fixed_forward = {448{forward_d[0]}} & register_row;
    fixed_forward = fixed_forward | ({448{forward_d[1]}} & written_e1);
    fixed_forward = fixed_forward | ({448{forward_d[2]}} & row_e2);
    fixed_forward = fixed_forward | ({448{forward_d[3]}} & row_u);
    fixed_forward = fixed_forward | ({448{forward_d[4]}} & row_p);
    fixed_forward = fixed_forward | ({448{forward_d[5]}} & row_w);
    fixed_forward = fixed_forward | ({448{forward_d[6]}} & last_first);
  end

  assign row_d = forward_any_d ? ((read_data & ~FIXED_FIELDS) | (fixed_forward & FIXED_FIELDS)) : read_data;

  wire gclk_e1;

  wta_clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (valid_d),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_e1)
  );

  always @(posedge gclk_e1) begin
    kind_e1       <= kind_d;
    index_e1      <= index_d;
    tag_e1        <= tag_d;
    arrival_e1    <= arrival_d;
    epoch_e1      <= epoch_d;
    flag_e1       <= flag_d;
    match_e1      <= match_d;
    superseded_e1 <= superseded_d | newer[2];
    offset_bin_e1 <= offset_bin_d;
    row_e1        <= row_d;
  end

  // --------------------------------------------------------------------------
  // Stage E1: tag check, gap, bins and the first half of the drain
  // --------------------------------------------------------------------------

  wire        hit;
  wire        update;
  wire        no_time;
  wire        first;
  wire        scrub;
  wire        epoch_clear;
  wire        age_visit;
  wire [39:0] gap;
  wire        gap_large;
  wire [23:0] gap_clipped;

  assign hit     = (kind_e1 == KIND_PACKET) & row_e1[VALID_BIT] & (row_e1[TAG_LSB +: 12] == tag_e1);
  assign update  = hit & flag_e1;
  assign no_time = hit & ~flag_e1;
  assign first   = row_e1[EPOCH_LSB +: 3] != epoch_e1;

  // A scrub carries its target epoch in the epoch field and an ageing
  // visit in the flag
  assign scrub       = kind_e1 == KIND_SCRUB;
  assign epoch_clear = scrub & (row_e1[EPOCH_LSB +: 3] == epoch_e1);
  assign age_visit   = scrub & flag_e1 & (row_e1[EPOCH_LSB +: 3] != 3'd0);

  // An aged row's arrival is too old for the 40-bit difference
  assign gap         = arrival_e1 - row_e1[LAST_LSB +: 40];
  assign gap_large   = (|gap[39:24]) | row_e1[AGED_BIT];
  assign gap_clipped = gap_large ? 24'hffffff : gap[23:0];

  // A timed hit stores its own arrival and epoch
  assign written_e1[EPOCH_LSB - 1:0]       = {row_e1[EPOCH_LSB - 1:LAST_LSB + 40], update ? arrival_e1 : row_e1[LAST_LSB +: 40], row_e1[LAST_LSB - 1:0]};
  assign written_e1[EPOCH_LSB +: 3]        = update ? epoch_e1 : {3{~epoch_clear}} & row_e1[EPOCH_LSB +: 3];
  assign written_e1[SEEN_BIT - 1:EPOCH_LSB + 3] = row_e1[SEEN_BIT - 1:EPOCH_LSB + 3];
  assign written_e1[SEEN_BIT]              = ~update & (age_visit | row_e1[SEEN_BIT]);
  assign written_e1[AGED_BIT]              = ~update & ((age_visit & row_e1[SEEN_BIT]) | row_e1[AGED_BIT]);
  assign written_e1[447:AGED_BIT + 1]      = row_e1[447:AGED_BIT + 1];

  reg [2:0] gap_bin;

  always @* begin
    gap_bin = 3'd0;
    for (k = 0; k < 7; k = k + 1) begin
      gap_bin = gap_bin + {2'd0, (gap_clipped >= cfg_gap_edges[24*k +: 24])};
    end
  end

  wire [39:0] cb_sum;
  wire [39:0] cb_carry;
  wire [15:0] cb_residue;
  wire [39:0] vrx_sum;
  wire [39:0] vrx_carry;
  wire [15:0] vrx_residue;

  wta_drain_product u_cb_product (
    .rate          (row_e1[CBR_LSB +: 16]),
    .gap           (gap[23:0]),
    .last_low      (row_e1[LAST_LSB +: 16]),
    .product_sum   (cb_sum),
    .product_carry (cb_carry),
    .residue       (cb_residue)
  );

  wta_drain_product u_vrx_product (
    .rate          (row_e1[VRXR_LSB +: 16]),
    .gap           (gap[23:0]),
    .last_low      (row_e1[LAST_LSB +: 16]),
    .product_sum   (vrx_sum),
    .product_carry (vrx_carry),
    .residue       (vrx_residue)
  );

  // Sources of E2 for distances 2 to 6 (bit 0 is the row as read). A sweep
  // in P or W has not cleared its counts and bins yet, so it offers zeros.
  wire [6:2] youngest;
  wire       reads_e1;
  wire [5:0] level_select;
  wire [5:0] hist_select;
  wire [4:0] count_select;

  assign youngest[2] = match_e1[2];
  assign youngest[3] = match_e1[3] & ~match_e1[2];
  assign youngest[4] = match_e1[4] & ~(|match_e1[3:2]);
  assign youngest[5] = match_e1[5] & ~(|match_e1[4:2]);
  assign youngest[6] = match_e1[6] & ~(|match_e1[5:2]);
  assign reads_e1    = kind_e1 != KIND_REGISTER;

  assign level_select = {youngest[6:2], reads_e1 & ~(|match_e1[6:2])};
  assign hist_select  = {youngest[6:4], youngest[3] & (kind_p != KIND_SWEEP), youngest[2] & (kind_u != KIND_SWEEP), reads_e1 & ~(|match_e1[6:2])};
  assign count_select = {youngest[6:4], youngest[3] & (kind_p != KIND_SWEEP), reads_e1 & ~(|match_e1[6:3])};

  wire gclk_e2;

  wta_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (valid_e1),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_e2)
  );

  always @(posedge gclk_e2) begin
    kind_e2         <= kind_e1;
    index_e2        <= index_e1;
    match_e2        <= match_e1[2:1];
    superseded_e2   <= superseded_e1 | newer[3];
    offset_bin_e2   <= offset_bin_e1;
    gap_bin_e2      <= gap_bin;
    update_e2       <= update;
    no_time_e2      <= no_time;
    first_e2        <= first;
    gap_large_e2    <= gap_large;
    cb_sum_e2       <= cb_sum;
    cb_carry_e2     <= cb_carry;
    cb_residue_e2   <= cb_residue;
    vrx_sum_e2      <= vrx_sum;
    vrx_carry_e2    <= vrx_carry;
    vrx_residue_e2  <= vrx_residue;
    level_select_e2 <= level_select;
    hist_select_e2  <= hist_select;
    count_select_e2 <= count_select;
    row_e2          <= written_e1;
  end

  // --------------------------------------------------------------------------
  // Stage E2: second half of the drain and forwarding from distances 2 to 6
  // --------------------------------------------------------------------------

  wire [21:0] cb_delta;
  wire [21:0] vrx_delta;

  wta_drain_delta u_cb_delta (
    .product_sum   (cb_sum_e2),
    .product_carry (cb_carry_e2),
    .residue       (cb_residue_e2),
    .gap_large     (gap_large_e2),
    .first         (first_e2),
    .update        (update_e2),
    .delta         (cb_delta)
  );

  wta_drain_delta u_vrx_delta (
    .product_sum   (vrx_sum_e2),
    .product_carry (vrx_carry_e2),
    .residue       (vrx_residue_e2),
    .gap_large     (gap_large_e2),
    .first         (first_e2),
    .update        (update_e2),
    .delta         (vrx_delta)
  );

  // Masks of the fields each source gives
  function [447:0] source_mask;
    input level;
    input hist;
    input count;
    begin
      source_mask = ({448{level}} & LEVEL_FIELDS) | ({448{hist}} & HIST_FIELDS) | ({448{count}} & COUNT_FIELDS);
    end
  endfunction

  wire [447:0] row_forward;

  assign row_forward = (row_e2      & (FIXED_FIELDS | source_mask(level_select_e2[0], hist_select_e2[0], count_select_e2[0])))
                     | (row_p       & source_mask(level_select_e2[1], hist_select_e2[1], 1'b0))
                     | (row_w       & source_mask(level_select_e2[2], hist_select_e2[2], count_select_e2[1]))
                     | (last_first  & source_mask(level_select_e2[3], hist_select_e2[3], count_select_e2[2]))
                     | (last_second & source_mask(level_select_e2[4], hist_select_e2[4], count_select_e2[3]))
                     | (last_third  & source_mask(level_select_e2[5], hist_select_e2[5], count_select_e2[4]));

  // Bins to increment: offset bins 0 to 7, gap bins 8 to 15
  wire [7:0] offset_one_hot;
  wire [7:0] gap_one_hot;

  assign offset_one_hot = {8{update_e2}} & (8'd1 << offset_bin_e2);
  assign gap_one_hot    = {8{update_e2 & ~first_e2}} & (8'd1 << gap_bin_e2);

  wire gclk_u;

  wta_clock_gate u_gate_u (
    .clk         (clk),
    .enable      (valid_e2),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_u)
  );

  always @(posedge gclk_u) begin
    kind_u       <= kind_e2;
    index_u      <= index_e2;
    near_u       <= match_e2[1];
    superseded_u <= superseded_e2 | newer[4];
    update_u     <= update_e2;
    no_time_u    <= no_time_e2;
    cb_delta_u   <= cb_delta;
    vrx_delta_u  <= vrx_delta;
    increment_u  <= {gap_one_hot, offset_one_hot};
    level_take_u <= match_e2[1];
    hist_take_u  <= match_e2[1] & (kind_u != KIND_SWEEP);
    hist_keep_u  <= ~match_e2[1];
    count_take_u <= match_e2[2] & (kind_p != KIND_SWEEP);
    count_keep_u <= ~match_e2[2];
    row_u        <= row_forward;
  end

  // --------------------------------------------------------------------------
  // Stage U: levels and bins
  // --------------------------------------------------------------------------

  // Distance 1 is a select on the registered match, the add and the clamp
  wire [19:0] cb_level_in;
  wire [19:0] vrx_level_in;
  wire [19:0] cb_level;
  wire [19:0] vrx_level;

  assign cb_level_in  = level_take_u ? row_p[CB_LSB +: 20] : row_u[CB_LSB +: 20];
  assign vrx_level_in = level_take_u ? row_p[VRX_LSB +: 20] : row_u[VRX_LSB +: 20];

  wta_level_update u_cb_level (
    .level_in  (cb_level_in),
    .delta     (cb_delta_u),
    .clamp_low (update_u),
    .level_out (cb_level)
  );

  wta_level_update u_vrx_level (
    .level_in  (vrx_level_in),
    .delta     (vrx_delta_u),
    .clamp_low (update_u),
    .level_out (vrx_level)
  );

  wire [255:0] hist_in;
  reg  [255:0] hist_out;
  wire [57:0]  count_u;

  assign hist_in = ({256{hist_take_u}} & row_p[HIST_LSB +: 256]) | ({256{hist_keep_u}} & row_u[HIST_LSB +: 256]);
  assign count_u = ({58{count_take_u}} & row_w[CBPK_LSB +: 58]) | ({58{count_keep_u}} & row_u[CBPK_LSB +: 58]);

  // Bins saturate at 65535
  always @* begin
    for (k = 0; k < 16; k = k + 1) begin
      hist_out[16*k +: 16] = hist_in[16*k +: 16] + {15'd0, increment_u[k] & (hist_in[16*k +: 16] != 16'hffff)};
    end
  end

  wire gclk_p;

  wta_clock_gate u_gate_p (
    .clk         (clk),
    .enable      (valid_u),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_p)
  );

  always @(posedge gclk_p) begin
    kind_p       <= kind_u;
    index_p      <= index_u;
    superseded_p <= superseded_u | newer[5];
    update_p     <= update_u;
    no_time_p    <= no_time_u;
    count_take_p <= near_u & (kind_p != KIND_SWEEP);
    count_keep_p <= ~near_u;
    row_p        <= {hist_out, 2'd0, row_u[AGED_BIT:SEEN_BIT], row_u[PROF_LSB +: 2], count_u, row_u[127:VRX_LSB + 20], vrx_level, cb_level, row_u[CB_LSB - 1:0]};
  end

  // --------------------------------------------------------------------------
  // Stage P: peaks and counts
  // --------------------------------------------------------------------------

  wire [57:0] count_in;
  wire [1:0]  profile;
  wire [11:0] cb_limit;
  wire [11:0] vrx_full;
  wire [11:0] cb_peak;
  wire [11:0] vrx_peak;
  wire [11:0] cb_over;
  wire [11:0] vrx_over;
  wire [9:0]  no_time_count;

  assign count_in = ({58{count_take_p}} & row_w[CBPK_LSB +: 58]) | ({58{count_keep_p}} & row_p[CBPK_LSB +: 58]);
  assign profile  = row_p[PROF_LSB +: 2];
  assign cb_limit = cfg_profiles[48*profile + 24 +: 12];
  assign vrx_full = cfg_profiles[48*profile +: 12];

  wta_peak_update u_cb_peak (
    .level    (row_p[CB_LSB + 8 +: 12]),
    .limit    (cb_limit),
    .peak_in  (count_in[CBPK_LSB - CBPK_LSB +: 12]),
    .over_in  (count_in[CBOV_LSB - CBPK_LSB +: 12]),
    .update   (update_p),
    .peak_out (cb_peak),
    .over_out (cb_over)
  );

  wta_peak_update u_vrx_peak (
    .level    (row_p[VRX_LSB + 8 +: 12]),
    .limit    (vrx_full),
    .peak_in  (count_in[VRXPK_LSB - CBPK_LSB +: 12]),
    .over_in  (count_in[VRXOV_LSB - CBPK_LSB +: 12]),
    .update   (update_p),
    .peak_out (vrx_peak),
    .over_out (vrx_over)
  );

  // The count of packets without time saturates at 1023
  assign no_time_count = count_in[NOTIME_LSB - CBPK_LSB +: 10] + {9'd0, no_time_p & (count_in[NOTIME_LSB - CBPK_LSB +: 10] != 10'h3ff)};

  wire gclk_w;

  wta_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (valid_p),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (gclk_w)
  );

  always @(posedge gclk_w) begin
    kind_w  <= kind_p;
    index_w <= index_p;
    row_w   <= {row_p[447:CBPK_LSB + 58], no_time_count, vrx_over, cb_over, vrx_peak, cb_peak, row_p[127:0]};
  end

  // --------------------------------------------------------------------------
  // Stage W: write-back, records and the last-results table
  // --------------------------------------------------------------------------

  // A sweep writes its row with counts and bins cleared, after its record
  // has taken them
  wire         clear;
  wire [447:0] row_written;

  assign clear       = kind_w == KIND_SWEEP;
  assign row_written = row_w & (FIXED_FIELDS | LEVEL_FIELDS | ({448{~clear}} & (COUNT_FIELDS | HIST_FIELDS)));

  assign bank_write = bank_write_q | {8{init_write}};
  assign write_row  = init_write ? init_row : index_w[10:3];
  assign write_data = {448{~init_write}} & row_written;

  wta_last_results u_last_results (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (valid_w),
    .write_row   (row_written),
    .first_row   (last_first),
    .second_row  (last_second),
    .third_row   (last_third)
  );

  assign rec_valid      = valid_w & clear;
  assign rec_index      = index_w;
  assign rec_flow_valid = row_w[VALID_BIT];
  assign rec_tag        = row_w[TAG_LSB +: 12];
  assign rec_peak       = {4'd0, row_w[CBPK_LSB +: 60]};
  assign rec_hist       = row_w[HIST_LSB +: 256];

endmodule
