// ----------------------------------------------------------------------------
// wta_header_parser.v  Ethernet, VLAN, IPv4, UDP and RTP field extraction
// ----------------------------------------------------------------------------

module wta_header_parser (
  input          clk,
  input          rst,
  input          scan_en,

  input          beat_valid,
  input          beat_sop,
  input          beat_last,
  input          beat_user,
  input  [3:0]   beat_index,
  input  [63:0]  beat_data,
  input  [7:0]   beat_keep,
  input          frame_cut,

  input  [39:0]  now_ns,
  input  [31:0]  now_ticks,
  input  [2:0]   now_epoch,
  input          now_valid,

  output         frame_valid,
  output [139:0] frame_key,
  output [39:0]  frame_arrival,
  output [31:0]  frame_offset,
  output [2:0]   frame_epoch,
  output         frame_time_valid,
  output         frame_open,
  output         frame_marker,
  output [1:0]   frame_class
);

  localparam [1:0] CLASS_GOOD    = 2'd0;
  localparam [1:0] CLASS_ERROR   = 2'd1;
  localparam [1:0] CLASS_NON_RTP = 2'd2;

  // --------------------------------------------------------------------------
  // Beat lanes
  // --------------------------------------------------------------------------

  // Every header after the Ethernet type starts at byte 2 or 6 of a beat, so
  // the beat is cut into two 32-bit lanes on that grid. The straddle lane
  // holds bytes 6 and 7 of the previous beat and bytes 0 and 1 of this one,
  // the center lane bytes 2 to 5.
  wire [7:0]  byte0;
  wire [7:0]  byte1;
  wire [7:0]  byte2;
  wire [7:0]  byte3;
  wire [7:0]  byte4;
  wire [7:0]  byte5;
  wire [7:0]  byte6;
  wire [7:0]  byte7;
  reg  [15:0] tail;
  wire [31:0] straddle_word;
  wire [31:0] center_word;
  wire        straddle_whole;
  wire        center_whole;

  assign byte0 = beat_data[7:0];
  assign byte1 = beat_data[15:8];
  assign byte2 = beat_data[23:16];
  assign byte3 = beat_data[31:24];
  assign byte4 = beat_data[39:32];
  assign byte5 = beat_data[47:40];
  assign byte6 = beat_data[55:48];
  assign byte7 = beat_data[63:56];

  assign straddle_word  = {tail, byte0, byte1};
  assign center_word    = {byte2, byte3, byte4, byte5};
  assign straddle_whole = beat_keep[1];
  assign center_whole   = beat_keep[5];

  // Only the last beat may be partial, and it must fill from byte 0. Any
  // other tkeep makes the lanes meaningless, so the frame is an error.
  wire keep_full;
  wire keep_packed;
  wire keep_bad;

  assign keep_full   = (beat_keep == 8'hFF);
  assign keep_packed = beat_keep[0] & ((beat_keep & (beat_keep + 8'd1)) == 8'd0);
  assign keep_bad    = beat_last ? !keep_packed : !keep_full;

  // --------------------------------------------------------------------------
  // Beat positions
  // --------------------------------------------------------------------------

  wire at_sop;
  wire at_beat1;
  wire at_beat2;
  wire at_beat3;
  wire at_beat4;
  wire in_transport;
  wire frame_end;

  assign at_sop       = beat_valid & beat_sop;
  assign at_beat1     = beat_valid & (beat_index == 4'd1);
  assign at_beat2     = beat_valid & (beat_index == 4'd2);
  assign at_beat3     = beat_valid & (beat_index == 4'd3);
  assign at_beat4     = beat_valid & (beat_index == 4'd4);
  assign in_transport = beat_valid & (beat_index >= 4'd3);
  assign frame_end    = (beat_valid & beat_last) | frame_cut;

  // --------------------------------------------------------------------------
  // Ethernet type
  // --------------------------------------------------------------------------

  reg         vlan_tagged;
  wire [15:0] outer_type;
  wire [15:0] inner_type;
  wire        outer_tagged;
  wire        outer_ipv4;
  wire        inner_ipv4;

  assign outer_type   = {byte4, byte5};
  assign inner_type   = {byte0, byte1};
  assign outer_tagged = beat_keep[5] & (outer_type == 16'h8100);
  assign outer_ipv4   = beat_keep[5] & (outer_type == 16'h0800);
  assign inner_ipv4   = beat_keep[1] & (inner_type == 16'h0800);

  // --------------------------------------------------------------------------
  // IPv4 header words
  // --------------------------------------------------------------------------

  // Word 0 of the IPv4 header is in the straddle lane of beat 2, or in its
  // center lane behind a tag, and each later word alternates lanes.
  wire [31:0] even_word;
  wire [31:0] odd_word;
  wire [3:0]  ihl;
  wire        take_fragment;
  wire        take_source;
  wire [13:0] fragment_field;
  wire        fragment;
  wire [7:0]  protocol;

  assign even_word      = vlan_tagged ? center_word : straddle_word;
  assign odd_word       = vlan_tagged ? straddle_word : center_word;
  assign ihl            = even_word[27:24];
  assign take_fragment  = vlan_tagged ? at_beat3 : at_beat2;
  assign take_source    = vlan_tagged ? at_beat4 : at_beat3;
  assign fragment_field = odd_word[13:0];
  assign fragment       = fragment_field[13] | (fragment_field[12:0] != 13'd0);

  // The protocol byte is byte 7 of beat 2, or byte 3 of beat 3 behind a tag.
  // It is taken on its own byte enable, so a frame that ends just after it is
  // classified by its protocol and not as a runt.
  wire        take_protocol;
  wire        protocol_present;

  assign take_protocol    = vlan_tagged ? at_beat3 : at_beat2;
  assign protocol         = vlan_tagged ? byte3 : byte7;
  assign protocol_present = vlan_tagged ? beat_keep[3] : beat_keep[7];

  // --------------------------------------------------------------------------
  // UDP and RTP words
  // --------------------------------------------------------------------------

  // udp_word is the center lane's word number counted from the UDP header.
  // It is loaded at beat 2 from IHL and advances by two words a beat, so no
  // comparison against IHL is made per beat.
  reg  signed [5:0] udp_word;
  wire signed [5:0] udp_word_base;
  wire              ports_center;
  wire              ports_straddle;
  wire              rtp_center;
  wire              rtp_straddle;
  wire              stamp_center;
  wire              stamp_straddle;
  wire              ssrc_center;
  wire              ssrc_straddle;
  wire              take_ports;
  wire              take_rtp;
  wire              take_stamp;
  wire              take_ssrc;
  wire [1:0]        rtp_version_field;
  wire              rtp_marker_field;
  wire              ssrc_whole;

  assign udp_word_base  = vlan_tagged ? 6'sd2 : 6'sd3;

  assign ports_center   = (udp_word == 6'sd0);
  assign ports_straddle = (udp_word == 6'sd1);
  assign rtp_center     = (udp_word == 6'sd2);
  assign rtp_straddle   = (udp_word == 6'sd3);
  assign stamp_center   = (udp_word == 6'sd3);
  assign stamp_straddle = (udp_word == 6'sd4);
  assign ssrc_center    = (udp_word == 6'sd4);
  assign ssrc_straddle  = (udp_word == 6'sd5);

  assign take_ports        = in_transport & (ports_center | ports_straddle);
  assign take_rtp          = in_transport & (rtp_center | rtp_straddle);
  assign take_stamp        = in_transport & (stamp_center | stamp_straddle);
  assign take_ssrc         = in_transport & (ssrc_center | ssrc_straddle);
  assign rtp_version_field = rtp_center ? byte2[7:6] : tail[15:14];
  assign rtp_marker_field  = rtp_center ? byte3[7] : tail[7];
  assign ssrc_whole        = ssrc_center ? center_whole : straddle_whole;

  // --------------------------------------------------------------------------
  // Frame flags
  // --------------------------------------------------------------------------

  wire control_clk;
  reg  malformed;
  reg  ipv4;
  reg  short_ihl;
  reg  protocol_known;
  reg  udp;
  reg  fragmented;
  reg  rtp_version;
  reg  marker;
  reg  rtp_complete;

  wta_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (beat_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always @(posedge control_clk) begin
    if (beat_valid) begin
      tail      <= {byte6, byte7};
      malformed <= (malformed & !at_sop) | keep_bad;

      if (at_sop) begin
        vlan_tagged    <= 1'b0;
        ipv4           <= 1'b0;
        short_ihl      <= 1'b0;
        protocol_known <= 1'b0;
        udp            <= 1'b0;
        fragmented     <= 1'b0;
        rtp_version    <= 1'b0;
        marker         <= 1'b0;
        rtp_complete   <= 1'b0;
      end

      if (at_beat1) begin
        vlan_tagged <= outer_tagged;
        ipv4        <= outer_ipv4;
      end

      if (at_beat2 & vlan_tagged)
        ipv4 <= inner_ipv4;

      if (at_beat2) begin
        short_ihl <= (ihl < 4'd5);
        udp_word  <= udp_word_base - {2'b00, ihl};
      end else if (in_transport & (udp_word < 6'sd6)) begin
        udp_word <= udp_word + 6'sd2;
      end

      if (take_fragment)
        fragmented <= fragment;

      if (take_protocol) begin
        protocol_known <= protocol_present;
        udp            <= protocol_present & (protocol == 8'd17);
      end

      if (take_rtp) begin
        rtp_version <= (rtp_version_field == 2'd2);
        marker      <= rtp_marker_field;
      end

      if (take_ssrc)
        rtp_complete <= ssrc_whole;
    end
  end

  // --------------------------------------------------------------------------
  // Key fields
  // --------------------------------------------------------------------------

  wire        vlan_clk;
  wire        source_clk;
  wire        dest_clk;
  wire        ports_clk;
  wire        ssrc_clk;
  reg  [11:0] vlan_id;
  reg  [31:0] source_ip;
  reg  [31:0] dest_ip;
  reg  [31:0] ports;
  reg  [31:0] ssrc;

  wta_clock_gate u_gate_vlan (
    .clk         (clk),
    .enable      (at_beat1),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (vlan_clk)
  );

  wta_clock_gate u_gate_source (
    .clk         (clk),
    .enable      (take_source),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (source_clk)
  );

  wta_clock_gate u_gate_dest (
    .clk         (clk),
    .enable      (at_beat4),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (dest_clk)
  );

  wta_clock_gate u_gate_ports (
    .clk         (clk),
    .enable      (take_ports),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (ports_clk)
  );

  wta_clock_gate u_gate_ssrc (
    .clk         (clk),
    .enable      (take_ssrc),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (ssrc_clk)
  );

  // The tag control information is taken from every frame and used only
  // when the frame carries a tag.
  always @(posedge vlan_clk) begin
    if (at_beat1)
      vlan_id <= {byte6[3:0], byte7};
  end

  always @(posedge source_clk) begin
    if (take_source)
      source_ip <= odd_word;
  end

  always @(posedge dest_clk) begin
    if (at_beat4)
      dest_ip <= even_word;
  end

  always @(posedge ports_clk) begin
    if (take_ports)
      ports <= ports_center ? center_word : straddle_word;
  end

  always @(posedge ssrc_clk) begin
    if (take_ssrc)
      ssrc <= ssrc_center ? center_word : straddle_word;
  end

  // --------------------------------------------------------------------------
  // Arrival stamp and RTP timestamp
  // --------------------------------------------------------------------------

  wire        arrival_clk;
  wire        timestamp_clk;
  reg  [39:0] arrival_ns;
  reg  [31:0] arrival_ticks;
  reg  [2:0]  arrival_epoch;
  reg         arrival_valid;
  reg  [31:0] rtp_timestamp;

  wta_clock_gate u_gate_arrival (
    .clk         (clk),
    .enable      (at_sop),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (arrival_clk)
  );

  wta_clock_gate u_gate_timestamp (
    .clk         (clk),
    .enable      (take_stamp),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (timestamp_clk)
  );

  always @(posedge arrival_clk) begin
    if (at_sop) begin
      arrival_ns    <= now_ns;
      arrival_ticks <= now_ticks;
      arrival_epoch <= now_epoch;
      arrival_valid <= now_valid;
    end
  end

  always @(posedge timestamp_clk) begin
    if (take_stamp)
      rtp_timestamp <= stamp_center ? center_word : straddle_word;
  end

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------

  // The result is read in the cycle after the last beat. The next frame may
  // start in that cycle, but its first beat writes the flags and the stamp
  // only at the end of it, and its key fields come later.
  wire done_clk;
  reg  frame_done;
  reg  mac_error;
  wire is_error;
  wire is_non_rtp;

  wta_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (frame_end | frame_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always @(posedge done_clk) begin
    if (rst) begin
      frame_done <= 1'b0;
      mac_error  <= 1'b0;
    end else if (frame_end | frame_done) begin
      frame_done <= frame_end;
      mac_error  <= frame_cut | (beat_last & beat_user);
    end
  end

  // A stamp is open from the first beat until the frame's result is written
  // to the FIFO, so the ports can report the epochs they still carry
  wire open_clk;
  reg  stamp_open;

  wta_clock_gate u_gate_open (
    .clk         (clk),
    .enable      (at_sop | frame_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (open_clk)
  );

  always @(posedge open_clk) begin
    if (rst)
      stamp_open <= 1'b0;
    else if (at_sop | frame_done)
      stamp_open <= at_sop;
  end

  assign is_error   = mac_error | malformed | (ipv4 & (short_ihl | !protocol_known | (udp & !rtp_complete)));
  assign is_non_rtp = !ipv4 | !udp | fragmented | !rtp_version;

  assign frame_valid      = frame_done;
  assign frame_class      = is_error ? CLASS_ERROR : (is_non_rtp ? CLASS_NON_RTP : CLASS_GOOD);
  assign frame_key        = {source_ip, dest_ip, ports, (vlan_tagged ? vlan_id : 12'd0), ssrc};
  assign frame_arrival    = arrival_ns;
  assign frame_offset     = rtp_timestamp - arrival_ticks;
  assign frame_epoch      = arrival_epoch;
  assign frame_time_valid = arrival_valid;
  assign frame_marker     = marker;
  assign frame_open       = stamp_open;

endmodule
