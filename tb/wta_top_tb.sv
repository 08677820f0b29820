// ----------------------------------------------------------------------------
// wta_top_tb.sv  Self-checking testbench of the top level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module wta_top_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int     FLOWS_MAX     = 64;
  localparam int     PORTS         = 8;
  localparam int     MODE_STREAM   = 1;
  localparam int     MODE_SEQUENCE = 2;
  localparam int     MODE_MISS     = 3;
  localparam int     MODE_ORDER    = 4;
  localparam int     MODE_FULL     = 5;
  localparam int     MODE_WRAP     = 6;
  localparam int     TIME_INVALID  = 0;
  localparam int     TIME_VALID    = 1;
  localparam int     TIME_EITHER   = 2;
  localparam int     COUNT_SURE    = 0;
  localparam int     COUNT_MAYBE   = 1;
  localparam longint LEVEL_ONE     = 256;
  localparam longint LEVEL_MAX     = 1048575;
  localparam longint GAP_ALL       = 16777216;
  localparam longint NEVER         = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam string  CASES         = "tests/cases/top/";

  localparam int FRAME_GOOD      = 0;
  localparam int FRAME_OPTIONS   = 1;
  localparam int FRAME_LONG      = 2;
  localparam int FRAME_MAC_ERROR = 3;
  localparam int FRAME_TRUNCATED = 4;
  localparam int FRAME_NOT_RTP   = 5;
  localparam int FRAME_NOT_IPV4  = 6;
  localparam int FRAME_NOT_UDP   = 7;
  localparam int FRAME_RUNT      = 8;
  localparam int CLASS_GOOD      = 0;
  localparam int CLASS_ERROR     = 1;
  localparam int CLASS_NON_RTP   = 2;

  localparam int PORT_OFF        = 0;
  localparam int PORT_LINE       = 1;
  localparam int PORT_BACK       = 2;
  localparam int PORT_SPACED     = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string  test           = "workload";
  int     seed           = 1;
  real    core_period_ns = 1.0;
  bit     verbose        = 0;
  int     errors         = 0;
  longint watchdog_ns    = 100000;

  // latency bounds used to place events against sweeps and registrations
  longint lat_packet_ps   = 1500000;
  longint lat_register_ps = 500000;
  longint lat_count_ps    = 400000;
  longint tod_settle_ps   = 800000;
  longint rx_settle_ps    = 80000;

  // A port's time lies 0.96 ns behind to 1.6 ns ahead of the time of day, so
  // two stamps differ by at most one rx cycle more or less than their true
  // distance. While tod_ns advances by 7 or 9 ns the port's time drifts by up to
  // half a nanosecond a tod cycle between loads, 4 cycles apart.
  longint stamp_behind_ps = 1160;
  longint stamp_ahead_ps  = 1800;
  longint stamp_spread_ps = 2860;
  longint stamp_drift_ps  = 4500;
  longint tod_odd_until   = -1;

  // through a real variable: a cast of $realtime straight to an integer drops the fraction
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("%0t ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic   core_clk  = 0;
  logic   tod_clk   = 0;
  logic   scan_clk  = 0;
  bit     clocks_go = 0;
  longint core_half_ps = 500;
  longint tod_half_ps  = 4000;
  longint rx_half_ps  [PORTS];
  longint rx_phase_ps [PORTS];
  bit     rx_running  [PORTS];

  initial begin
    wait (clocks_go);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_go);
    #1.25;
    forever begin
      #(real'(tod_half_ps) / 1000.0);
      tod_clk = ~tod_clk;
    end
  end

  // scan_clk only reaches the trees in shift, so it runs in one run alone
  bit scan_running = 0;

  initial begin
    wait (clocks_go);
    forever begin
      #5;
      if (scan_running)
        scan_clk = ~scan_clk;
      else
        wait (scan_running);
    end
  end

  // ==========================================================================
  // Resets and host streams
  // ==========================================================================
  logic         core_rst_n = 0;
  logic         tod_rst_n  = 0;
  logic [127:0] host_in_tdata  = '0;
  logic         host_in_tvalid = 0;
  logic         host_in_tlast  = 0;
  wire          host_in_tready;
  wire  [127:0] host_out_tdata;
  wire          host_out_tvalid;
  wire          host_out_tlast;
  logic         host_out_tready = 1;
  logic [63:0]  tod_ns = 64'd1000000;
  logic         scan_mode = 0;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  // ==========================================================================
  // Flow table
  // ==========================================================================
  logic [255:0] flow_words [0:FLOWS_MAX-1];
  int           flow_count;
  int           fl_mode    [FLOWS_MAX];
  int           fl_group   [FLOWS_MAX];
  int           fl_profile [FLOWS_MAX];
  longint       fl_cb_rate [FLOWS_MAX];
  longint       fl_vrx_rate[FLOWS_MAX];
  int           fl_index   [FLOWS_MAX];
  int           fl_tag     [FLOWS_MAX];
  logic [7:0]   fl_ports   [FLOWS_MAX];
  int           fl_bin     [FLOWS_MAX][PORTS];
  int           fl_late    [FLOWS_MAX];
  logic [139:0] fl_key     [FLOWS_MAX];
  bit           fl_active  [FLOWS_MAX];
  int           fl_sequence[FLOWS_MAX];

  task automatic load_flows(input string name);
    for (int f = 0; f < FLOWS_MAX; f++)
      flow_words[f] = '0;
    $readmemh({CASES, name, ".flows.hex"}, flow_words);
    flow_count = 0;
    for (int f = 0; f < FLOWS_MAX; f++) begin
      logic [255:0] word;
      word = flow_words[f];
      fl_mode[f]     = int'(word[255:252]);
      fl_group[f]    = int'(word[251:248]);
      fl_profile[f]  = int'(word[247:246]);
      fl_cb_rate[f]  = longint'(word[245:230]);
      fl_vrx_rate[f] = longint'(word[229:214]);
      fl_index[f]    = int'(word[213:203]);
      fl_tag[f]      = int'(word[202:191]);
      fl_ports[f]    = word[190:183];
      for (int p = 0; p < PORTS; p++)
        fl_bin[f][p] = int'(word[159 + 3 * p +: 3]);
      fl_late[f]     = int'(word[158:156]);
      fl_key[f]      = word[139:0];
      fl_active[f]   = 1;
      fl_sequence[f] = f * 1000;
      if (fl_mode[f] != 0)
        flow_count = f + 1;
    end
    if (flow_count == 0)
      fail({"no flows read for ", name});
  endtask

  function automatic int find_flow(input int index, input int tag);
    for (int f = 0; f < flow_count; f++)
      if (fl_mode[f] != 0 && fl_index[f] == index && fl_tag[f] == tag)
        return f;
    return -1;
  endfunction

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  longint cfg_interval = 0;
  int     cfg_cb_limit  [4] = '{4095, 4095, 4095, 4095};
  int     cfg_vrx_full  [4] = '{4095, 4095, 4095, 4095};
  logic [31:0] cfg_offset_edge [7];
  logic [23:0] cfg_gap_edge    [7];
  longint interval_set_ps = NEVER;
  longint init_end_ps     = NEVER;

  function automatic int offset_bin(input longint offset);
    int count = 0;
    for (int k = 0; k < 7; k++)
      if (offset >= longint'($signed(cfg_offset_edge[k])))
        count++;
    return count;
  endfunction

  function automatic int gap_bin(input longint gap);
    int count = 0;
    longint clipped = (gap > GAP_ALL - 1) ? GAP_ALL - 1 : gap;
    for (int k = 0; k < 7; k++)
      if (clipped >= longint'(cfg_gap_edge[k]))
        count++;
    return count;
  endfunction

  // an offset in the middle of a bin, far from its edges where the bin is wide
  function automatic longint bin_centre(input int bin);
    longint low, high;
    if (bin == 0)
      return longint'($signed(cfg_offset_edge[0])) - 1000;
    if (bin == 7)
      return longint'($signed(cfg_offset_edge[6])) + 1000;
    low  = longint'($signed(cfg_offset_edge[bin - 1]));
    high = longint'($signed(cfg_offset_edge[bin]));
    return (high - low >= 2) ? (low + high) / 2 : low;
  endfunction

  // ==========================================================================
  // Time of day
  // ==========================================================================
  longint tod_edge_ps    = 0;
  longint tod_edge_value = 1000000;
  int     tod_advance_mode = 0;      // 0: 8 ns, 1: 7, 8 or 9 ns, 2: 9 ns, 3: 7 ns
  bit     tod_step_pending = 0;
  longint tod_step_value   = 0;
  int     epoch_events     = 0;
  int     epoch_generation = 0;
  longint tod_window_lo_ps = -1;
  longint tod_window_hi_ps = -1;
  longint step_edge_ps     = -1;
  longint step_edge_value  = 0;

  always @(posedge tod_clk) begin
    tod_edge_ps    = now_ps();
    tod_edge_value = longint'(tod_ns);
  end

  always @(negedge tod_clk) begin
    int advance;
    if (tod_step_pending) begin
      tod_ns = tod_step_value;
      tod_step_pending = 0;
    end else begin
      if (tod_advance_mode != 0)
        tod_odd_until = now_ps() + 100000;
      case (tod_advance_mode)
        1:       advance = 7 + $urandom_range(0, 2);
        2:       advance = 9;
        3:       advance = 7;
        default: advance = 8;
      endcase
      tod_ns = tod_ns + 64'(advance);
    end
  end

  // Time of day (ps) at real time t. The value on tod_ns is the time of the tod
  // edge before it, as a PTP counter clocked by tod_clk holds it, so the value
  // taken at an edge is one cycle (8 ns) old there.
  function automatic longint true_ps(input longint t);
    return tod_edge_value * 1000 + 8000 + ((t - tod_edge_ps) * 8000) / (2 * tod_half_ps);
  endfunction

  function automatic longint ticks_of_ps(input longint time_ps);
    return (time_ps * 9) / 100000000;
  endfunction

  // A time of day near 2^54 ns overflows a count of picoseconds, so flows that
  // run there take their time in whole nanoseconds and a fraction
  function automatic longint wrap_ns(input longint t);
    return tod_edge_value + 8 + ((t - tod_edge_ps) * 8) / (2 * tod_half_ps);
  endfunction

  function automatic longint wrap_ticks(input longint t);
    longint fraction_ps, units;
    fraction_ps = (((t - tod_edge_ps) * 8000) / (2 * tod_half_ps)) % 1000;
    units = wrap_ns(t) * 9;
    return units / 100000 + ((units % 100000) * 1000 + fraction_ps * 9) / 100000000;
  endfunction

  // ==========================================================================
  // Packet and frame logs
  // ==========================================================================
  typedef struct {
    longint sop_ps;
    longint true_ps;
    longint low_ps;
    longint high_ps;
    int     port;
    int     bin_low;
    int     bin_high;
    int     time_state;
    int     generation;
    int     certainty;
  } packet_t;

  typedef struct {
    longint sop_ps;
    longint end_ps;
    int     frame_class;
    bit     marker;
    int     certainty;
  } frame_t;

  // flows silent across time steps: their records summed from the first packet
  int     wr_records  [FLOWS_MAX];
  longint wr_last_ps  [FLOWS_MAX];
  bit     wr_armed    [FLOWS_MAX];
  int     wr_offset   [FLOWS_MAX][8];
  int     wr_gap      [FLOWS_MAX][8];
  int     wr_no_time  [FLOWS_MAX];
  int     wr_cb_peak  [FLOWS_MAX];
  int     wr_vrx_peak [FLOWS_MAX];
  int     wr_cb_over  [FLOWS_MAX];
  int     wr_vrx_over [FLOWS_MAX];
  int     wr_holding  [FLOWS_MAX];
  longint wr_sop_ps   [FLOWS_MAX];
  longint wr_arrival  [FLOWS_MAX];
  int     wr_frame_bytes [FLOWS_MAX];

  packet_t stream_log [FLOWS_MAX][PORTS][$];
  packet_t seq_log    [FLOWS_MAX][$];
  frame_t  frame_log  [PORTS][$];

  // uncertain windows: frames that may be lost, stamps that may be invalid
  longint loss_lo_ps [PORTS];
  longint loss_hi_ps [PORTS];
  longint rx_time_lo_ps [PORTS];
  longint rx_time_hi_ps [PORTS];
  longint core_loss_lo_ps = -1;
  longint core_loss_hi_ps = -1;

  // ==========================================================================
  // Frame builder
  // ==========================================================================
  typedef struct {
    int flow;
    int kind;
    int idle_after;
    int bin;
    int marker;
  } job_t;

  function automatic void put16(ref bit [7:0] bytes [0:255], input int at, input logic [15:0] value);
    bytes[at]     = value[15:8];
    bytes[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bit [7:0] bytes [0:255], input int at, input logic [31:0] value);
    put16(bytes, at, value[31:16]);
    put16(bytes, at + 2, value[15:0]);
  endfunction

  // bytes of one frame in wire order; returns its class
  function automatic int build_frame(input int port, input int flow, input int kind,
                                     input logic [31:0] rtp_timestamp, input bit marker,
                                     input logic [15:0] rtp_sequence,
                                     ref bit [7:0] bytes [0:255], output int length,
                                     output bit mac_error);
    logic [139:0] key;
    int at, l3, ihl, udp, rtp;
    logic [31:0] sum;
    if (flow >= 0)
      key = fl_key[flow];
    else
      key = {32'h0A00_0000 | 32'($urandom_range(0, 65535)), 32'hEF00_0001, 16'd6000, 16'd5004,
             12'd0, 32'($urandom)};
    for (int i = 0; i < 256; i++)
      bytes[i] = 8'(i * 37 + 11);

    // Ethernet and the optional tag
    put32(bytes, 0, 32'h01005E00);
    put16(bytes, 4, 16'h0001);
    put32(bytes, 6, 32'h02000000);
    put16(bytes, 10, 16'(port));
    at = 12;
    if (key[43:32] != 0) begin
      put16(bytes, 12, 16'h8100);
      put16(bytes, 14, {4'h0, key[43:32]});
      at = 16;
    end
    put16(bytes, at, (kind == FRAME_NOT_IPV4) ? 16'h86DD : 16'h0800);
    l3 = at + 2;
    ihl = (kind == FRAME_OPTIONS) ? 6 : 5;
    udp = l3 + 4 * ihl;
    rtp = udp + 8;
    length = (kind == FRAME_LONG) ? 100 : 64;
    if (length < rtp + 16)
      length = rtp + 16;
    // a long frame repeats the byte buffer in its payload
    if (flow >= 0 && fl_mode[flow] == MODE_WRAP && wr_frame_bytes[flow] > length)
      length = wr_frame_bytes[flow];

    // IPv4
    bytes[l3]     = 8'(8'h40 | ihl);
    bytes[l3 + 1] = 8'hB8;
    put16(bytes, l3 + 2, 16'(length - 4 - l3));
    put16(bytes, l3 + 4, rtp_sequence);
    put16(bytes, l3 + 6, 16'h4000);
    bytes[l3 + 8] = 8'd64;
    bytes[l3 + 9] = (kind == FRAME_NOT_UDP) ? 8'd6 : 8'd17;
    put16(bytes, l3 + 10, 16'h0000);
    put32(bytes, l3 + 12, key[139:108]);
    put32(bytes, l3 + 16, key[107:76]);
    for (int i = 20; i < 4 * ihl; i++)
      bytes[l3 + i] = 8'h01;
    sum = 0;
    for (int i = 0; i < 4 * ihl; i += 2)
      sum += {bytes[l3 + i], bytes[l3 + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    put16(bytes, l3 + 10, ~sum[15:0]);

    // UDP and RTP
    put16(bytes, udp, key[75:60]);
    put16(bytes, udp + 2, key[59:44]);
    put16(bytes, udp + 4, 16'(length - 4 - udp));
    put16(bytes, udp + 6, 16'h0000);
    bytes[rtp]     = (kind == FRAME_NOT_RTP) ? 8'h40 : 8'h80;
    bytes[rtp + 1] = {marker, 7'd96};
    put16(bytes, rtp + 2, rtp_sequence);
    put32(bytes, rtp + 4, rtp_timestamp);
    put32(bytes, rtp + 8, key[31:0]);

    if (kind == FRAME_TRUNCATED)
      length = rtp + 6;
    if (kind == FRAME_RUNT)
      length = 16;
    mac_error = (kind == FRAME_MAC_ERROR);
    case (kind)
      FRAME_GOOD, FRAME_OPTIONS, FRAME_LONG:           return CLASS_GOOD;
      FRAME_MAC_ERROR, FRAME_TRUNCATED, FRAME_RUNT:    return CLASS_ERROR;
      default:                                         return CLASS_NON_RTP;
    endcase
  endfunction

  // ==========================================================================
  // Port traffic
  // ==========================================================================
  job_t   port_jobs     [PORTS][$];
  longint rx_negedges   [PORTS];
  int     port_mode     [PORTS];
  int     port_space    [PORTS];
  int     port_rotation [PORTS][$];
  int     port_turn     [PORTS];
  bit     port_parity   [PORTS];
  int     variant_per_mille = 0;
  bit     variant_long      = 0;
  int     sequence_bins [$];

  task automatic build_rotations();
    for (int p = 0; p < PORTS; p++) begin
      port_rotation[p].delete();
      for (int f = 0; f < flow_count; f++)
        if (fl_mode[f] != 0 && fl_ports[f][p])
          port_rotation[p].push_back(f);
      port_rotation[p].shuffle();
      port_turn[p] = 0;
    end
  endtask

  function automatic bit next_job(input int p, output job_t job);
    job = '{flow: -1, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1};
    if (port_jobs[p].size() > 0) begin
      job = port_jobs[p].pop_front();
      return 1;
    end
    if (port_mode[p] == PORT_OFF)
      return 0;
    case (port_mode[p])
      PORT_LINE: begin
        port_parity[p] = ~port_parity[p];
        job.idle_after = port_parity[p] ? 2 : 3;
      end
      PORT_BACK:   job.idle_after = 2;
      default:     job.idle_after = port_space[p];
    endcase
    if (variant_per_mille > 0 && $urandom_range(0, 999) < variant_per_mille) begin
      int kinds [$];
      kinds = '{FRAME_MAC_ERROR, FRAME_NOT_RTP, FRAME_NOT_IPV4, FRAME_NOT_UDP};
      if (variant_long)
        kinds = '{FRAME_MAC_ERROR, FRAME_NOT_RTP, FRAME_NOT_IPV4, FRAME_NOT_UDP,
                  FRAME_TRUNCATED, FRAME_OPTIONS, FRAME_LONG};
      job.kind = kinds[$urandom_range(0, kinds.size() - 1)];
      if (job.kind == FRAME_OPTIONS || job.kind == FRAME_LONG)
        job.flow = -2;
      return 1;
    end
    for (int n = 0; n < port_rotation[p].size(); n++) begin
      int f;
      f = port_rotation[p][port_turn[p]];
      port_turn[p] = (port_turn[p] + 1) % port_rotation[p].size();
      if (fl_active[f]) begin
        job.flow = f;
        return 1;
      end
    end
    return 1;
  endfunction

  // pick a flow for a good frame of an odd shape, among this port's flows
  function automatic int any_flow_of(input int p);
    int choices [$];
    foreach (port_rotation[p][n])
      if (fl_active[port_rotation[p][n]] && fl_mode[port_rotation[p][n]] != MODE_SEQUENCE)
        choices.push_back(port_rotation[p][n]);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic int frame_certainty(input int p, input longint sop, input longint stop);
    if (stop >= loss_lo_ps[p] && sop <= loss_hi_ps[p])
      return COUNT_MAYBE;
    if (stop >= core_loss_lo_ps && sop <= core_loss_hi_ps)
      return COUNT_MAYBE;
    return COUNT_SURE;
  endfunction

  // called at the negedge before the SOP beat is sampled
  function automatic void start_frame(input int p, inout job_t job, ref bit [7:0] bytes [0:255],
                                      output int length, output bit mac_error);
    longint sop, stop, design_ps, design_low, design_high;
    longint ticks, ticks_low, ticks_high, offset;
    int     frame_class, bin, certainty, beats;
    bit     marker;
    frame_t frame;
    packet_t packet;

    sop = now_ps() + rx_half_ps[p];
    design_ps = true_ps(sop);
    ticks = ticks_of_ps(design_ps);

    // until a step reaches the port its time runs on from before the step
    if (step_edge_ps >= 0 && sop >= step_edge_ps && sop < step_edge_ps + 100000)
      ticks = ticks_of_ps(step_edge_value * 1000 + 8000 + ((sop - step_edge_ps) * 8000) / (2 * tod_half_ps));
    if (job.flow == -2)
      job.flow = any_flow_of(p);
    if (job.flow == -2)
      job.flow = -1;
    if (job.flow >= 0 && fl_mode[job.flow] == MODE_WRAP) begin
      ticks = wrap_ticks(sop);
      wr_sop_ps[job.flow]  = sop;
      wr_arrival[job.flow] = wrap_ns(sop);
    end

    bin = job.bin;
    if (bin < 0 && job.flow >= 0) begin
      if (fl_mode[job.flow] == MODE_STREAM)
        bin = fl_bin[job.flow][p];
      else if (sequence_bins.size() > 0)
        bin = sequence_bins[$urandom_range(0, sequence_bins.size() - 1)];
      else
        bin = $urandom_range(0, 7);
    end
    if (bin < 0)
      bin = 0;
    offset = bin_centre(bin);

    // a job's bin from 100 up gives the offset itself, 1000 less
    if (bin >= 100)
      offset = bin - 1000;
    marker = (job.marker >= 0) ? job.marker[0] : ($urandom_range(0, 3) == 0);
    if (job.flow >= 0)
      fl_sequence[job.flow]++;
    frame_class = build_frame(p, job.flow, job.kind, 32'(ticks + offset), marker,
                              (job.flow >= 0) ? 16'(fl_sequence[job.flow]) : 16'($urandom),
                              bytes, length, mac_error);

    beats = (length + 7) / 8;
    stop = sop + longint'(beats - 1) * 2 * rx_half_ps[p];
    certainty = frame_certainty(p, sop, stop);
    frame = '{sop_ps: sop, end_ps: stop, frame_class: frame_class,
              marker: marker && frame_class == CLASS_GOOD, certainty: certainty};
    frame_log[p].push_back(frame);

    if (frame_class != CLASS_GOOD || job.flow < 0)
      return;
    if (fl_mode[job.flow] == MODE_MISS || fl_mode[job.flow] == MODE_ORDER || fl_mode[job.flow] == MODE_FULL ||
        fl_mode[job.flow] == MODE_WRAP)
      return;

    // offset bins that a stamp anywhere in the accuracy window can give
    design_low  = design_ps - stamp_behind_ps;
    design_high = design_ps + stamp_ahead_ps;
    if (sop < tod_odd_until) begin
      design_low  -= stamp_drift_ps;
      design_high += stamp_drift_ps;
    end
    ticks_low  = ticks_of_ps(design_low);
    ticks_high = ticks_of_ps(design_high);
    packet.sop_ps     = sop;
    packet.true_ps    = design_ps;
    packet.low_ps     = design_low;
    packet.high_ps    = design_high;
    packet.port       = p;
    packet.bin_low    = offset_bin(ticks + offset - ticks_high);
    packet.bin_high   = offset_bin(ticks + offset - ticks_low);
    packet.time_state = TIME_VALID;
    if (sop >= tod_window_lo_ps && sop <= tod_window_hi_ps)
      packet.time_state = TIME_EITHER;
    if (sop >= rx_time_lo_ps[p] && sop <= rx_time_hi_ps[p])
      packet.time_state = TIME_EITHER;
    packet.generation = epoch_generation;
    packet.certainty  = certainty;
    if (fl_mode[job.flow] == MODE_STREAM)
      stream_log[job.flow][p].push_back(packet);
    else
      seq_log[job.flow].push_back(packet);
  endfunction

  for (genvar gp = 0; gp < PORTS; gp++) begin : port
    logic        clk    = 0;
    logic        rst_n  = 0;
    logic [63:0] tdata  = '0;
    logic [7:0]  tkeep  = '0;
    logic        tvalid = 0;
    logic        tlast  = 0;
    logic        tuser  = 0;

    bit [7:0] bytes [0:255];
    int       length   = 0;
    int       position = 0;
    bit       error    = 0;
    int       idle     = 0;

    // Edges lie on a grid from an anchor, and the level follows the parity of the
    // grid point, so a stopped clock waits without events and restarts in phase.
    initial begin
      longint anchor_ps, half_ps, count;
      wait (clocks_go);
      #(real'(rx_phase_ps[gp]) / 1000.0);
      anchor_ps = now_ps();
      half_ps   = rx_half_ps[gp];
      forever begin
        if (!rx_running[gp])
          wait (rx_running[gp]);
        if (rx_half_ps[gp] != half_ps) begin
          anchor_ps = now_ps();
          half_ps   = rx_half_ps[gp];
          if (clk)
            anchor_ps -= half_ps;
        end
        count = (now_ps() - anchor_ps) / half_ps + 1;
        #(real'(anchor_ps + count * half_ps - now_ps()) / 1000.0);
        if (rx_running[gp])
          clk = count[0];
      end
    end

    task automatic drive_beat();
      int left;
      left = length - position;
      for (int k = 0; k < 8; k++) begin
        tdata[8 * k +: 8] = (k < left) ? bytes[(position + k) % 256] : 8'h00;
        tkeep[k] = (k < left);
      end
      tvalid = 1;
      tlast  = (left <= 8);
      tuser  = (left <= 8) && error;
      position += 8;
    endtask

    always @(negedge clk) begin
      job_t job;
      rx_negedges[gp]++;
      if (position < length) begin
        drive_beat();
      end else if (idle > 0) begin
        tvalid = 0;
        tlast  = 0;
        tuser  = 0;
        idle--;
      end else if (next_job(gp, job)) begin
        if (job.flow == -1 && job.kind == FRAME_GOOD) begin
          tvalid = 0;
          tlast  = 0;
          tuser  = 0;
          idle   = job.idle_after + 7;
        end else begin
          start_frame(gp, job, bytes, length, error);
          position = 0;
          idle = job.idle_after;
          drive_beat();
        end
      end else begin
        tvalid = 0;
        tlast  = 0;
        tuser  = 0;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  wta_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_in_tdata   (host_in_tdata),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tlast   (host_in_tlast),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tlast  (host_out_tlast),
    .host_out_tready (host_out_tready),
    .rx0_clk (port[0].clk), .rx0_rst_n (port[0].rst_n), .rx0_tdata (port[0].tdata),
    .rx0_tkeep (port[0].tkeep), .rx0_tvalid (port[0].tvalid), .rx0_tlast (port[0].tlast),
    .rx0_tuser (port[0].tuser),
    .rx1_clk (port[1].clk), .rx1_rst_n (port[1].rst_n), .rx1_tdata (port[1].tdata),
    .rx1_tkeep (port[1].tkeep), .rx1_tvalid (port[1].tvalid), .rx1_tlast (port[1].tlast),
    .rx1_tuser (port[1].tuser),
    .rx2_clk (port[2].clk), .rx2_rst_n (port[2].rst_n), .rx2_tdata (port[2].tdata),
    .rx2_tkeep (port[2].tkeep), .rx2_tvalid (port[2].tvalid), .rx2_tlast (port[2].tlast),
    .rx2_tuser (port[2].tuser),
    .rx3_clk (port[3].clk), .rx3_rst_n (port[3].rst_n), .rx3_tdata (port[3].tdata),
    .rx3_tkeep (port[3].tkeep), .rx3_tvalid (port[3].tvalid), .rx3_tlast (port[3].tlast),
    .rx3_tuser (port[3].tuser),
    .rx4_clk (port[4].clk), .rx4_rst_n (port[4].rst_n), .rx4_tdata (port[4].tdata),
    .rx4_tkeep (port[4].tkeep), .rx4_tvalid (port[4].tvalid), .rx4_tlast (port[4].tlast),
    .rx4_tuser (port[4].tuser),
    .rx5_clk (port[5].clk), .rx5_rst_n (port[5].rst_n), .rx5_tdata (port[5].tdata),
    .rx5_tkeep (port[5].tkeep), .rx5_tvalid (port[5].tvalid), .rx5_tlast (port[5].tlast),
    .rx5_tuser (port[5].tuser),
    .rx6_clk (port[6].clk), .rx6_rst_n (port[6].rst_n), .rx6_tdata (port[6].tdata),
    .rx6_tkeep (port[6].tkeep), .rx6_tvalid (port[6].tvalid), .rx6_tlast (port[6].tlast),
    .rx6_tuser (port[6].tuser),
    .rx7_clk (port[7].clk), .rx7_rst_n (port[7].rst_n), .rx7_tdata (port[7].tdata),
    .rx7_tkeep (port[7].tkeep), .rx7_tvalid (port[7].tvalid), .rx7_tlast (port[7].tlast),
    .rx7_tuser (port[7].tuser),
    .tod_clk         (tod_clk),
    .tod_rst_n       (tod_rst_n),
    .tod_ns          (tod_ns),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // rx resets are driven through the port blocks
  task automatic set_rx_reset(input int p, input bit value);
    case (p)
      0: port[0].rst_n = value;
      1: port[1].rst_n = value;
      2: port[2].rst_n = value;
      3: port[3].rst_n = value;
      4: port[4].rst_n = value;
      5: port[5].rst_n = value;
      6: port[6].rst_n = value;
      default: port[7].rst_n = value;
    endcase
  endtask

  task automatic wait_rx_posedge(input int p);
    case (p)
      0: @(posedge port[0].clk);
      1: @(posedge port[1].clk);
      2: @(posedge port[2].clk);
      3: @(posedge port[3].clk);
      4: @(posedge port[4].clk);
      5: @(posedge port[5].clk);
      6: @(posedge port[6].clk);
      default: @(posedge port[7].clk);
    endcase
  endtask

  function automatic bit port_busy(input int p);
    case (p)
      0: return port[0].position < port[0].length || port[0].idle > 0;
      1: return port[1].position < port[1].length || port[1].idle > 0;
      2: return port[2].position < port[2].length || port[2].idle > 0;
      3: return port[3].position < port[3].length || port[3].idle > 0;
      4: return port[4].position < port[4].length || port[4].idle > 0;
      5: return port[5].position < port[5].length || port[5].idle > 0;
      6: return port[6].position < port[6].length || port[6].idle > 0;
      default: return port[7].position < port[7].length || port[7].idle > 0;
    endcase
  endfunction

  // ==========================================================================
  // Host input
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    bit           last;
    int           flow;
    int           enable;
    int           bad;
    int           address;
    longint       value;
  } host_beat_t;

  typedef struct {
    longint accept_ps;
    int     enable;
    bit     immediate;
  } reg_event_t;

  host_beat_t host_queue [$];
  reg_event_t reg_events [FLOWS_MAX][$];
  bit     host_took        = 0;
  int     host_gap_percent = 0;
  int     host_bad_sent    = 0;
  longint host_bad_times [$];

  always @(negedge core_clk) begin
    if (host_in_tvalid && !host_took) begin
      // hold the beat until it is taken
    end else if (host_queue.size() > 0 && $urandom_range(0, 99) >= host_gap_percent) begin
      host_in_tdata  = host_queue[0].data;
      host_in_tlast  = host_queue[0].last;
      host_in_tvalid = 1;
    end else begin
      host_in_tvalid = 0;
      host_in_tlast  = 0;
    end
    host_took = 0;
  end

  task automatic host_packet_done(input host_beat_t beat);
    longint now;
    now = now_ps();
    if (beat.bad) begin
      host_bad_sent++;
      host_bad_times.push_back(now);
    end else if (beat.flow >= 0) begin
      add_reg_event(beat.flow, now, beat.enable, 0);
    end else if (beat.address >= 0) begin
      apply_config(beat.address, beat.value, now);
    end
  endtask

  function automatic void apply_config(input int address, input longint value, input longint now);
    if (address == 0) begin
      cfg_interval = value;
      interval_set_ps = now;
      if (sweep_low_ps < 0)
        sweep_low_ps = now;
    end else if (address >= 1 && address <= 4) begin
      cfg_cb_limit[address - 1]  = int'(value[27:16]);
      cfg_vrx_full[address - 1]  = int'(value[11:0]);
    end else if (address >= 8 && address <= 14) begin
      cfg_offset_edge[address - 8] = value[31:0];
    end else if (address >= 16 && address <= 22) begin
      cfg_gap_edge[address - 16] = value[23:0];
    end
  endfunction

  task automatic host_push(input logic [127:0] data, input bit last, input int flow,
                           input int enable, input int bad, input int address, input longint value);
    host_queue.push_back('{data: data, last: last, flow: flow, enable: enable, bad: bad,
                           address: address, value: value});
  endtask

  task automatic config_write(input int address, input longint value);
    host_push({8'h01, 8'h00, 8'(address), 72'h0, 32'(value)}, 1, -1, 0, 0, address, value);
  endtask

  task automatic register_flow(input int f, input int enable);
    logic [127:0] first, second;
    logic [139:0] key;
    key = fl_key[f];
    first  = {8'h02, 1'(enable), 1'b0, 2'(fl_profile[f]), 4'h0, 16'(fl_cb_rate[f]),
              16'(fl_vrx_rate[f]), 4'h0, key[43:32], key[139:108], key[107:76]};
    second = {key[75:60], key[59:44], key[31:0], 64'h0};
    host_push(first, 0, -1, 0, 0, -1, 0);
    host_push(second, 1, f, enable, 0, -1, 0);
  endtask

  // packets that the host ingress must discard and count
  task automatic host_bad_packet(input int kind);
    case (kind)
      0: host_push({8'h07, 120'h0}, 1, -1, 0, 1, -1, 0);
      1: host_push({8'h02, 1'b1, 119'h0}, 1, -1, 0, 1, -1, 0);
      2: begin
        host_push({8'h01, 8'h00, 8'h00, 72'h0, 32'd12345}, 0, -1, 0, 0, -1, 0);
        host_push(128'h0, 1, -1, 0, 1, -1, 0);
      end
      4: host_push({8'h01, 8'h00, 8'h30, 72'h0, 32'd7}, 1, -1, 0, 1, -1, 0);
      default: begin
        host_push({8'h02, 1'b1, 119'h5}, 0, -1, 0, 0, -1, 0);
        host_push(128'h0, 0, -1, 0, 0, -1, 0);
        host_push(128'h0, 1, -1, 0, 1, -1, 0);
      end
    endcase
  endtask

  task automatic wait_host_idle();
    longint limit;
    limit = now_ps() + 20000000;
    while ((host_queue.size() > 0 || host_in_tvalid) && now_ps() < limit)
      @(posedge core_clk);
    if (host_queue.size() > 0)
      fail("host_in did not take the queued packets within 20 us");
  endtask

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================
  int     core_low_cycles   = 0;
  int     core_high_cycles  = 1000000;
  bit     core_reset_seen   = 0;
  int     first_ready_cycle = -1;
  int     ready_waits [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      core_reset_seen  = 1;
      first_ready_cycle = -1;
    end else begin
      core_low_cycles = 0;
      if (core_high_cycles < 1000000)
        core_high_cycles++;
    end

    // no transfer while the core domain or its init pass runs
    if (core_reset_seen && ((!core_rst_n && core_low_cycles > 3) ||
                            (core_rst_n && core_high_cycles <= 256))) begin
      if (host_in_tready)
        fail($sformatf("host_in_tready high %0d cycles after core reset ended", core_high_cycles));
      if (host_out_tvalid && !(core_rst_n && core_high_cycles <= 2))
        fail("host_out_tvalid high during core reset or the init pass");
    end
    if (core_rst_n && host_in_tready && first_ready_cycle < 0 && core_reset_seen) begin
      first_ready_cycle = core_high_cycles;
      init_end_ps = now_ps();
      ready_waits.push_back(core_high_cycles);
    end
  end

  // ==========================================================================
  // Host output
  // ==========================================================================
  logic [127:0] record_beats [$];
  logic [127:0] last_out_data  = '0;
  bit           last_out_valid = 0;
  bit           last_out_ready = 0;
  bit           last_out_tlast = 0;
  int           host_ready_percent = 100;
  longint       host_stall_until_ps = -1;

  always @(negedge core_clk) begin
    if (now_ps() < host_stall_until_ps)
      host_out_tready = 0;
    else
      host_out_tready = ($urandom_range(0, 99) < host_ready_percent);
  end

  always @(posedge core_clk) begin
    if (host_in_tvalid && host_in_tready) begin
      host_beat_t beat;
      beat = host_queue.pop_front();
      host_took = 1;
      if (beat.last)
        host_packet_done(beat);
    end

    if (!core_rst_n) begin
      record_beats.delete();
      last_out_valid = 0;
    end else begin
      if (last_out_valid && !last_out_ready &&
          (!host_out_tvalid || host_out_tdata !== last_out_data || host_out_tlast !== last_out_tlast))
        fail("host_out changed before its beat was taken");
      if (host_out_tvalid && host_out_tready) begin
        record_beats.push_back(host_out_tdata);
        if (host_out_tlast) begin
          take_record();
          record_beats.delete();
        end
      end
      last_out_valid = host_out_tvalid;
      last_out_ready = host_out_tready;
      last_out_data  = host_out_tdata;
      last_out_tlast = host_out_tlast;
    end
  end

  // ==========================================================================
  // Registration state over time
  // ==========================================================================
  // Registered for certain, for certain not, or either, at some time in [low, high]
  function automatic void registration_over(input int f, input longint low, input longint high,
                                            output bit can_off, output bit can_on);
    int sure;
    sure = 0;
    can_off = 0;
    can_on  = 0;
    foreach (reg_events[f][n]) begin
      longint latest;
      latest = reg_events[f][n].immediate ? reg_events[f][n].accept_ps
                                           : reg_events[f][n].accept_ps + lat_register_ps;
      if (latest <= low)
        sure = reg_events[f][n].enable;
      else if (reg_events[f][n].accept_ps <= high) begin
        if (reg_events[f][n].enable)
          can_on = 1;
        else
          can_off = 1;
      end
    end
    if (sure)
      can_on = 1;
    else
      can_off = 1;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  int     sweep_number     = 1;
  longint sweep_low_ps     = -1;
  int     sweep_last_index = -1;
  int     flow_seen_sweep  [FLOWS_MAX];
  longint interval_times   [$];
  int     interval_lengths [$];
  int     interval_extended[$];
  bit     interval_first   = 1;
  longint interval_last_number = 0;
  int     host_errors_seen = 0;
  int     extended_seen    = 0;
  int     flow_records     = 0;
  int     flow_records_sweep = 0;
  int     empty_sweeps     = 0;

  int     port_records     [PORTS];
  longint port_sum         [PORTS][5];
  int     port_good        [PORTS][$];
  int     port_dropped     [PORTS][$];
  longint dropped_total    = 0;
  bit     drops_allowed    = 0;

  int     rec_index, rec_tag, rec_profile, rec_spare;
  int     rec_cb_peak, rec_vrx_peak, rec_cb_over, rec_vrx_over, rec_no_time;
  int     rec_offset [8];
  int     rec_gap    [8];
  logic [63:0]  rec_peak_word;
  logic [255:0] rec_hist_word;

  task automatic take_record();
    logic [127:0] head;
    head = record_beats[0];
    case (head[127:120])
      8'h81: begin
        if (record_beats.size() != 3)
          fail($sformatf("flow record of %0d beats", record_beats.size()));
        else
          flow_record(record_beats[0], record_beats[1], record_beats[2]);
      end
      8'h82: begin
        if (record_beats.size() != 1)
          fail($sformatf("port record of %0d beats", record_beats.size()));
        else
          port_record(head);
      end
      8'h83: begin
        if (record_beats.size() != 1)
          fail($sformatf("interval record of %0d beats", record_beats.size()));
        else
          interval_record(head);
      end
      default:
        fail($sformatf("record with opcode %02x", head[127:120]));
    endcase
  endtask

  // ---- port records --------------------------------------------------------
  task automatic port_record(input logic [127:0] head);
    int     p, k;
    longint counts [5];
    longint low [5];
    longint high [5];
    longint t_low, now;
    p = int'(head[114:112]);
    counts[0] = longint'(head[79:64]);
    counts[1] = longint'(head[63:48]);
    counts[2] = longint'(head[47:32]);
    counts[3] = longint'(head[31:16]);
    counts[4] = longint'(head[15:0]);
    if (head[119:115] != 0 || head[111:80] != 0)
      fail($sformatf("port record with nonzero spare bits: %h", head));
    port_records[p]++;
    k = port_records[p];
    port_good[p].push_back(int'(counts[0]));
    port_dropped[p].push_back(int'(counts[3]));
    for (int n = 0; n < 5; n++)
      port_sum[p][n] += counts[n];
    dropped_total += counts[3];
    if (counts[3] != 0 && !drops_allowed)
      fail($sformatf("port %0d dropped %0d descriptors", p, counts[3]));
    if (port_sum[p][3] > port_sum[p][0])
      fail($sformatf("port %0d dropped more descriptors than good frames", p));

    // frames that ended well before the mark are counted by now, none sent later
    now = now_ps();
    t_low = (k >= 2 && interval_times.size() >= k - 1) ? interval_times[k - 2] : -1;
    frame_counts(p, t_low - lat_count_ps, now, low, high);
    for (int n = 0; n < 5; n++) begin
      if (n == 3)
        continue;
      if (port_sum[p][n] < low[n] || port_sum[p][n] > high[n])
        fail($sformatf("port %0d record %0d: %s count %0d so far, expected %0d to %0d",
                       p, k, counter_name(n), port_sum[p][n], low[n], high[n]));
    end
    note($sformatf("port record %0d of port %0d: good %0d error %0d non_rtp %0d dropped %0d markers %0d",
                   k, p, counts[0], counts[1], counts[2], counts[3], counts[4]));
  endtask

  function automatic string counter_name(input int n);
    case (n)
      0: return "good";
      1: return "error";
      2: return "non_rtp";
      3: return "dropped";
      default: return "marker";
    endcase
  endfunction

  // counts that the port records must have reached (low) and may reach (high)
  function automatic void frame_counts(input int p, input longint sure_before, input longint sent_before,
                                       output longint low [5], output longint high [5]);
    for (int n = 0; n < 5; n++) begin
      low[n] = 0;
      high[n] = 0;
    end
    foreach (frame_log[p][i]) begin
      frame_t frame;
      int     slot;
      frame = frame_log[p][i];
      slot = frame.frame_class;
      if (frame.sop_ps > sent_before)
        continue;
      high[slot]++;
      if (frame.marker)
        high[4]++;
      if (frame.certainty == COUNT_SURE && frame.end_ps < sure_before) begin
        low[slot]++;
        if (frame.marker)
          low[4]++;
      end
    end
  endfunction

  // ---- interval records ----------------------------------------------------
  task automatic interval_record(input logic [127:0] head);
    longint number, length, now;
    int     errors_now, extended;
    now = now_ps();
    extended   = int'(head[112]);
    number     = longint'(head[95:64]);
    errors_now = int'(head[47:32]);
    length     = longint'(head[31:0]);
    if (head[119:113] != 0 || head[111:96] != 0 || head[63:48] != 0)
      fail($sformatf("interval record with nonzero spare bits: %h", head));
    if (interval_first && number != 0)
      fail($sformatf("first interval record after core reset has number %0d", number));
    if (!interval_first && number != interval_last_number + 1)
      fail($sformatf("interval number %0d after %0d", number, interval_last_number));
    if (cfg_interval != 0 && interval_set_ps < (interval_first ? init_end_ps : interval_times[$])) begin
      if (!extended && length != cfg_interval)
        fail($sformatf("interval %0d lasted %0d cycles, not the configured %0d",
                       number, length, cfg_interval));
      if (extended && length <= cfg_interval)
        fail($sformatf("extended interval %0d lasted only %0d cycles", number, length));
    end
    for (int p = 0; p < PORTS; p++)
      if (port_records[p] < interval_times.size() + 1)
        fail($sformatf("interval record %0d came before port %0d's record of the same interval",
                       number, p));
    interval_first = 0;
    interval_last_number = number;
    host_errors_seen += errors_now;
    if (host_errors_seen > host_bad_sent)
      fail($sformatf("host error count %0d with %0d bad packets sent", host_errors_seen, host_bad_sent));
    if (extended)
      extended_seen++;
    interval_times.push_back(now);
    interval_lengths.push_back(int'(length));
    interval_extended.push_back(extended);

    // every flow registered throughout the sweep has its record
    for (int f = 0; f < flow_count; f++) begin
      bit can_off, can_on;
      if (fl_mode[f] == 0)
        continue;
      registration_over(f, sweep_low_ps, now, can_off, can_on);
      if (can_on && !can_off && flow_seen_sweep[f] != sweep_number)
        fail($sformatf("sweep %0d reported no record of registered flow %0d (index %0d)",
                       sweep_number, f, fl_index[f]));
    end
    if (flow_records_sweep == 0)
      empty_sweeps++;
    note($sformatf("interval record %0d: length %0d extended %0d host errors %0d, %0d flow records",
                   number, length, extended, errors_now, flow_records_sweep));
    sweep_number++;
    sweep_low_ps = now;
    sweep_last_index = -1;
    flow_records_sweep = 0;
  endtask

  // ---- flow records --------------------------------------------------------
  task automatic flow_record(input logic [127:0] first, input logic [127:0] second,
                             input logic [127:0] third);
    int    f;
    bit    can_off, can_on;
    string message;
    rec_index    = int'(first[106:96]);
    rec_tag      = int'(first[75:64]);
    rec_cb_peak  = int'(first[11:0]);
    rec_vrx_peak = int'(first[23:12]);
    rec_cb_over  = int'(first[35:24]);
    rec_vrx_over = int'(first[47:36]);
    rec_no_time  = int'(first[57:48]);
    rec_profile  = int'(first[59:58]);
    rec_spare    = int'(first[63:60]);
    rec_peak_word = first[63:0];
    rec_hist_word = {third, second};
    for (int k = 0; k < 8; k++) begin
      rec_offset[k] = int'(second[16 * k +: 16]);
      rec_gap[k]    = int'(third[16 * k +: 16]);
    end
    flow_records++;
    flow_records_sweep++;
    if (first[119:107] != 0 || first[95:76] != 0 || rec_spare != 0)
      fail($sformatf("flow record with nonzero spare bits: %h", first));
    if (rec_index <= sweep_last_index)
      fail($sformatf("flow record of index %0d after index %0d in one sweep", rec_index, sweep_last_index));
    sweep_last_index = rec_index;

    f = find_flow(rec_index, rec_tag);
    if (f < 0) begin
      fail($sformatf("flow record of index %0d tag %03x, which no flow has", rec_index, rec_tag));
      return;
    end
    if (flow_seen_sweep[f] == sweep_number)
      fail($sformatf("two records of flow %0d in sweep %0d", f, sweep_number));
    flow_seen_sweep[f] = sweep_number;
    registration_over(f, sweep_low_ps, now_ps(), can_off, can_on);
    if (!can_on) begin
      fail($sformatf("record of flow %0d (index %0d), which is not registered", f, rec_index));
      return;
    end
    if (rec_profile != fl_profile[f])
      fail($sformatf("flow %0d record shows profile %0d, registered %0d", f, rec_profile, fl_profile[f]));
    if (fl_mode[f] == MODE_STREAM)
      message = stream_record(f);
    else if (fl_mode[f] == MODE_SEQUENCE)
      message = sequence_record(f);
    else if (fl_mode[f] == MODE_ORDER)
      message = order_record(f);
    else if (fl_mode[f] == MODE_FULL)
      message = full_record(f);
    else if (fl_mode[f] == MODE_WRAP)
      message = wrap_record(f);
    else
      message = "record of a flow that is never registered";
    if (message == "" && drift_check)
      drift_compare(f);
    if (message != "")
      fail($sformatf("flow %0d (index %0d, sweep %0d): %s", f, rec_index, sweep_number, message));
    else
      note($sformatf("flow %0d record: cb %0d/%0d vrx %0d/%0d no_time %0d offset %p gap %p", f,
                     rec_cb_peak, rec_cb_over, rec_vrx_peak, rec_vrx_over, rec_no_time,
                     rec_offset, rec_gap));
  endtask

  // ==========================================================================
  // Flows on several ports: counts, since the cb and vrx rates are zero
  // ==========================================================================
  longint st_reg_ps  [FLOWS_MAX];
  bit     st_has_reg [FLOWS_MAX];
  int     st_count   [FLOWS_MAX];
  int     st_bins    [FLOWS_MAX][8];
  int     st_no_time [FLOWS_MAX];
  int     st_epochs  [FLOWS_MAX];

  function automatic longint over_count(input longint earlier, input longint later, input int limit);
    longint count;
    if (limit >= 4095)
      return 0;
    count = later - ((earlier > limit) ? earlier : limit);
    if (count < 0)
      count = 0;
    return (count > 4095) ? 4095 : count;
  endfunction

  // packets of one port that are surely counted (low) and may be counted (high)
  function automatic void stream_bounds(input int f, input int p, input longint reg_ps,
                                        input longint granted_before, input longint sent_before,
                                        output longint low, output longint high,
                                        output longint low_valid);
    low = 0;
    high = 0;
    low_valid = 0;
    foreach (stream_log[f][p][i]) begin
      packet_t packet;
      packet = stream_log[f][p][i];
      if (packet.sop_ps > sent_before)
        continue;
      if (packet.sop_ps > reg_ps - lat_packet_ps)
        high++;
      if (packet.certainty == COUNT_SURE && packet.sop_ps > reg_ps + lat_register_ps &&
          packet.sop_ps + lat_packet_ps < granted_before) begin
        low++;
        if (packet.time_state == TIME_VALID)
          low_valid++;
      end
    end
  endfunction

  // Both rates are zero, so each level counts the packets since the registration.
  // A packet of one port granted after a later-stamped one of another port reads
  // a negative gap and sets the levels to 256, so the counts are exact only for a
  // flow on one port or on ports whose frames start together.
  bit stream_levels_exact = 0;
  bit stamps_monotonic    = 1;

  function automatic string stream_levels(input int f, input int valid, input longint base_count,
                                          input longint count_after, input longint expect_peak);
    int  cb_limit, vrx_limit;
    bit  exact;
    cb_limit  = cfg_cb_limit[fl_profile[f]];
    vrx_limit = cfg_vrx_full[fl_profile[f]];
    exact = stream_levels_exact || ($countones(fl_ports[f]) == 1 && stamps_monotonic);
    if (exact) begin
      if (rec_cb_peak != expect_peak || rec_vrx_peak != expect_peak)
        return $sformatf("peaks cb %0d vrx %0d, expected %0d after %0d packets", rec_cb_peak,
                         rec_vrx_peak, expect_peak, count_after);
      if (rec_cb_over != over_count(base_count, count_after, cb_limit))
        return $sformatf("cb_over %0d, expected %0d", rec_cb_over,
                         over_count(base_count, count_after, cb_limit));
      if (rec_vrx_over != over_count(base_count, count_after, vrx_limit))
        return $sformatf("vrx_over %0d, expected %0d", rec_vrx_over,
                         over_count(base_count, count_after, vrx_limit));
      return "";
    end
    if (rec_cb_peak != rec_vrx_peak)
      return $sformatf("cb_peak %0d and vrx_peak %0d differ, though both levels count packets",
                       rec_cb_peak, rec_vrx_peak);
    if (valid == 0 ? rec_cb_peak != 0 : (rec_cb_peak < 1 || rec_cb_peak > expect_peak))
      return $sformatf("cb_peak %0d, expected 1 to %0d after %0d packets", rec_cb_peak, expect_peak,
                       valid);
    if (rec_cb_over > over_count(base_count, count_after, cb_limit) ||
        rec_vrx_over > over_count(base_count, count_after, vrx_limit))
      return $sformatf("cb_over %0d vrx_over %0d, more than the packet counts allow", rec_cb_over,
                       rec_vrx_over);
    if (cb_limit == 0 && rec_cb_over != ((valid > 4095) ? 4095 : valid))
      return $sformatf("cb_over %0d with cb_limit 0, expected %0d", rec_cb_over, valid);
    if (vrx_limit == 0 && rec_vrx_over != ((valid > 4095) ? 4095 : valid))
      return $sformatf("vrx_over %0d with vrx_full 0, expected %0d", rec_vrx_over, valid);
    if ((cb_limit <= vrx_limit) ? rec_cb_over < rec_vrx_over : rec_cb_over > rec_vrx_over)
      return $sformatf("cb_over %0d and vrx_over %0d disagree with the limits %0d and %0d",
                       rec_cb_over, rec_vrx_over, cb_limit, vrx_limit);
    return "";
  endfunction

  function automatic string stream_check(input int f, input bit fresh, input longint reg_ps,
                                         input int epochs_base, input longint now);
    int     base_count, base_no_time, valid, gap_sum, firsts_min, firsts_max, epochs_new;
    longint count_after, expect_peak;
    string  message;
    int     base_bins [8];
    for (int b = 0; b < 8; b++)
      base_bins[b] = fresh ? 0 : st_bins[f][b];
    base_count   = fresh ? 0 : st_count[f];
    base_no_time = fresh ? 0 : st_no_time[f];
    valid = 0;
    gap_sum = 0;
    for (int b = 0; b < 8; b++) begin
      bit used;
      used = 0;
      for (int p = 0; p < PORTS; p++)
        if (fl_ports[f][p] && fl_bin[f][p] == b)
          used = 1;
      if (!used && rec_offset[b] != 0)
        return $sformatf("offset bin %0d holds %0d packets but no port of the flow uses it", b, rec_offset[b]);
      valid += rec_offset[b];
      gap_sum += rec_gap[b];
    end
    count_after = base_count + valid;
    expect_peak = (valid == 0) ? 0 : ((count_after > 4095) ? 4095 : count_after);
    message = stream_levels(f, valid, base_count, count_after, expect_peak);
    if (message != "")
      return message;
    epochs_new = epoch_events - epochs_base;
    firsts_min = (base_count == 0 && valid > 0) ? 1 : 0;
    firsts_max = firsts_min + epochs_new;
    if (firsts_max > valid)
      firsts_max = valid;
    if (valid - gap_sum < firsts_min || valid - gap_sum > firsts_max)
      return $sformatf("%0d gaps binned for %0d packets, expected %0d to %0d fewer", gap_sum, valid,
                       firsts_min, firsts_max);
    for (int p = 0; p < PORTS; p++) begin
      longint low, high, low_valid, total;
      int b;
      if (!fl_ports[f][p])
        continue;
      b = fl_bin[f][p];
      stream_bounds(f, p, reg_ps, sweep_low_ps, now, low, high, low_valid);
      total = base_bins[b] + rec_offset[b];
      if (drops_allowed)
        low = 0;
      if (total > high)
        return $sformatf("port %0d: %0d packets counted, at most %0d sent", p, total, high);
      if (total + base_no_time + rec_no_time < low)
        return $sformatf("port %0d: %0d packets counted, at least %0d granted before the sweep",
                         p, total + base_no_time + rec_no_time, low);
    end
    return "";
  endfunction

  function automatic string stream_record(input int f);
    longint now, newer_ps;
    string  message, second;
    now = now_ps();

    // a registration accepted since the last record may have come before this sweep
    newer_ps = NEVER;
    foreach (reg_events[f][n])
      if (reg_events[f][n].enable && reg_events[f][n].accept_ps > st_reg_ps[f] &&
          reg_events[f][n].accept_ps < now)
        newer_ps = reg_events[f][n].accept_ps;
    if (newer_ps != NEVER) begin
      message = stream_check(f, 1, newer_ps, reg_epochs(f, newer_ps), now);
      if (message == "") begin
        stream_commit(f, 1, newer_ps);
        return "";
      end
      if (newer_ps <= sweep_low_ps - lat_register_ps || !st_has_reg[f])
        return message;
    end
    second = stream_check(f, 0, st_reg_ps[f], st_epochs[f], now);
    if (second == "") begin
      stream_commit(f, 0, st_reg_ps[f]);
      return "";
    end
    return (newer_ps != NEVER) ? {message, "; or before the registration: ", second} : second;
  endfunction

  // epoch events counted when a registration was accepted
  int reg_epoch_count [FLOWS_MAX][$];

  function automatic void add_reg_event(input int f, input longint now, input int enable,
                                        input bit immediate);
    reg_events[f].push_back('{accept_ps: now, enable: enable, immediate: immediate});
    reg_epoch_count[f].push_back(epoch_events);
    if (fl_mode[f] == MODE_SEQUENCE && enable)
      sequence_restart(f);
  endfunction

  function automatic int reg_epochs(input int f, input longint accept_ps);
    foreach (reg_events[f][n])
      if (reg_events[f][n].accept_ps == accept_ps && n < reg_epoch_count[f].size())
        return reg_epoch_count[f][n];
    return epoch_events;
  endfunction

  function automatic void stream_commit(input int f, input bit fresh, input longint reg_ps);
    int valid;
    if (fresh) begin
      st_has_reg[f] = 1;
      st_count[f] = 0;
      st_no_time[f] = 0;
      for (int b = 0; b < 8; b++)
        st_bins[f][b] = 0;
      st_reg_ps[f] = reg_ps;
    end
    valid = 0;
    for (int b = 0; b < 8; b++) begin
      st_bins[f][b] += rec_offset[b];
      valid += rec_offset[b];
    end
    st_count[f] += valid;
    st_no_time[f] += rec_no_time;
    st_epochs[f] = epoch_events;
  endfunction

  // ==========================================================================
  // Flows in one order: packet by packet, within the stamps' accuracy
  // ==========================================================================
  typedef struct packed {
    longint sum_low;
    longint sum_high;
    longint floor_low;
    longint floor_high;
  } level_t;

  int     sq_next      [FLOWS_MAX];
  level_t sq_cb        [FLOWS_MAX];
  level_t sq_vrx       [FLOWS_MAX];
  bit     sq_any       [FLOWS_MAX];
  bit     sq_have_last [FLOWS_MAX];
  longint sq_last_true [FLOWS_MAX];
  int     sq_last_gen  [FLOWS_MAX];
  int     drift_expect [0:7];
  bit     drift_check  = 0;

  function automatic void sequence_restart(input int f);
    sq_next[f]      = seq_log[f].size();
    sq_cb[f]        = '0;
    sq_vrx[f]       = '0;
    sq_any[f]       = 0;
    sq_have_last[f] = 0;
  endfunction

  function automatic longint min64(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max64(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // level bounds: the level plus floor(r*a/2^16) is monotone in every stamp
  function automatic void level_range(input level_t state, input bit any,
                                      output longint low, output longint high);
    if (!any) begin
      low = 0;
      high = 0;
    end else begin
      low  = max64(state.sum_low - state.floor_high, LEVEL_ONE);
      high = min64(state.sum_high - state.floor_low, LEVEL_MAX);
    end
  endfunction

  function automatic level_t level_first(input level_t state, input bit any, input longint rate,
                                         input longint stamp_low, input longint stamp_high);
    longint low, high;
    level_t next;
    level_range(state, any, low, high);
    next.floor_low  = (rate * stamp_low) >>> 16;
    next.floor_high = (rate * stamp_high) >>> 16;
    next.sum_low  = min64(low + LEVEL_ONE, LEVEL_MAX) + next.floor_low;
    next.sum_high = min64(high + LEVEL_ONE, LEVEL_MAX) + next.floor_high;
    return next;
  endfunction

  function automatic level_t level_normal(input level_t state, input longint rate,
                                          input longint stamp_low, input longint stamp_high,
                                          input bit drain_all);
    level_t next;
    next.floor_low  = (rate * stamp_low) >>> 16;
    next.floor_high = (rate * stamp_high) >>> 16;
    if (drain_all) begin
      next.sum_low  = LEVEL_ONE + next.floor_low;
      next.sum_high = LEVEL_ONE + next.floor_high;
    end else begin
      next.sum_low  = min64(max64(state.sum_low + LEVEL_ONE, LEVEL_ONE + next.floor_low),
                            LEVEL_MAX + next.floor_low);
      next.sum_high = min64(max64(state.sum_high + LEVEL_ONE, LEVEL_ONE + next.floor_high),
                            LEVEL_MAX + next.floor_high);
    end
    return next;
  endfunction

  function automatic string sequence_record(input int f);
    int     start, hits, valid_sum, gap_sum, either_count, must_have;
    int     either [$];
    string  first_message;
    start = sq_next[f];
    hits = rec_no_time;
    valid_sum = 0;
    gap_sum = 0;
    for (int b = 0; b < 8; b++) begin
      valid_sum += rec_offset[b];
      gap_sum += rec_gap[b];
    end
    hits += valid_sum;
    if (start + hits > seq_log[f].size())
      return $sformatf("record holds %0d packets, only %0d sent since packet %0d",
                       hits, seq_log[f].size() - start, start);

    // packets sent long before the sweep began are in this record or an earlier one
    must_have = 0;
    foreach (seq_log[f][i])
      if (seq_log[f][i].sop_ps + lat_packet_ps < sweep_low_ps)
        must_have = i + 1;
    if (start + hits < must_have)
      return $sformatf("record ends at packet %0d, but packets up to %0d were granted before the sweep",
                       start + hits, must_have);

    for (int i = start; i < start + hits; i++)
      if (seq_log[f][i].time_state == TIME_EITHER)
        either.push_back(i);
    if (either.size() > 6)
      return $sformatf("%0d packets with uncertain time in one record", either.size());

    first_message = "";
    for (int mask = 0; mask < (1 << either.size()); mask++) begin
      string message;
      message = sequence_try(f, start, hits, either, mask, 0);
      if (message == "") begin
        void'(sequence_try(f, start, hits, either, mask, 1));
        return "";
      end
      if (mask == 0)
        first_message = message;
    end
    if (verbose)
      for (int i = start; i < start + hits; i++)
        $display("  packet %0d: port %0d sop %0d ps, time %0d ps, offset bins %0d to %0d, time state %0d",
                 i, seq_log[f][i].port, seq_log[f][i].sop_ps, seq_log[f][i].true_ps,
                 seq_log[f][i].bin_low, seq_log[f][i].bin_high, seq_log[f][i].time_state);
    return first_message;
  endfunction

  function automatic string sequence_try(input int f, input int start, input int hits,
                                         input int either [$], input int mask, input bit commit);
    level_t cb, vrx;
    bit     any, have_last;
    longint last_true;
    int     last_gen, no_time, valid, normal, slot;
    int     offset_sure [8];
    int     offset_may  [8];
    int     gap_sure    [8];
    int     gap_may     [8];
    longint cb_peak_low, cb_peak_high, vrx_peak_low, vrx_peak_high;
    longint cb_over_low, cb_over_high, vrx_over_low, vrx_over_high;
    int     cb_limit, vrx_limit;

    cb = sq_cb[f];
    vrx = sq_vrx[f];
    any = sq_any[f];
    have_last = sq_have_last[f];
    last_true = sq_last_true[f];
    last_gen  = sq_last_gen[f];
    no_time = 0;
    valid = 0;
    normal = 0;
    slot = 0;
    for (int b = 0; b < 8; b++) begin
      offset_sure[b] = 0;
      offset_may[b] = 0;
      gap_sure[b] = 0;
      gap_may[b] = 0;
    end
    cb_peak_low = 0;
    cb_peak_high = 0;
    vrx_peak_low = 0;
    vrx_peak_high = 0;
    cb_over_low = 0;
    cb_over_high = 0;
    vrx_over_low = 0;
    vrx_over_high = 0;
    cb_limit  = cfg_cb_limit[fl_profile[f]];
    vrx_limit = cfg_vrx_full[fl_profile[f]];

    for (int i = start; i < start + hits; i++) begin
      packet_t packet;
      bit      time_valid;
      longint  stamp_low, stamp_high, low, high;
      packet = seq_log[f][i];
      time_valid = (packet.time_state == TIME_VALID);
      if (packet.time_state == TIME_EITHER) begin
        time_valid = mask[slot];
        slot++;
      end
      if (!time_valid) begin
        no_time++;
        continue;
      end
      valid++;
      for (int b = packet.bin_low; b <= packet.bin_high; b++)
        offset_may[b]++;
      if (packet.bin_low == packet.bin_high)
        offset_sure[packet.bin_low]++;

      stamp_low  = packet.low_ps / 1000;
      stamp_high = packet.high_ps / 1000;
      if (!have_last || packet.generation != last_gen) begin
        cb  = level_first(cb, any, fl_cb_rate[f], stamp_low, stamp_high);
        vrx = level_first(vrx, any, fl_vrx_rate[f], stamp_low, stamp_high);
      end else begin
        longint span, gap_low, gap_high;
        bit     drain_all;
        int     bin_low, bin_high;
        span = packet.true_ps - last_true;
        gap_low  = (span - stamp_spread_ps - (packet.high_ps - packet.low_ps - 2960)) / 1000 - 1;
        gap_high = (span + stamp_spread_ps + (packet.high_ps - packet.low_ps - 2960)) / 1000 + 1;
        if (gap_low < 0)
          return $sformatf("packet %0d arrives before the packet ahead of it", i);
        drain_all = (gap_low >= GAP_ALL);
        if (!drain_all && gap_high >= GAP_ALL)
          return $sformatf("packet %0d: gap too close to 2^24 ns to judge", i);
        cb  = level_normal(cb, fl_cb_rate[f], stamp_low, stamp_high, drain_all);
        vrx = level_normal(vrx, fl_vrx_rate[f], stamp_low, stamp_high, drain_all);
        normal++;
        bin_low  = gap_bin(gap_low);
        bin_high = gap_bin(gap_high);
        for (int b = bin_low; b <= bin_high; b++)
          gap_may[b]++;
        if (bin_low == bin_high)
          gap_sure[bin_low]++;
      end
      any = 1;
      have_last = 1;
      last_true = packet.true_ps;
      last_gen  = packet.generation;

      level_range(cb, 1, low, high);
      cb_peak_low  = max64(cb_peak_low, low >> 8);
      cb_peak_high = max64(cb_peak_high, high >> 8);
      cb_over_low  += ((low >> 8) > cb_limit);
      cb_over_high += ((high >> 8) > cb_limit);
      level_range(vrx, 1, low, high);
      vrx_peak_low  = max64(vrx_peak_low, low >> 8);
      vrx_peak_high = max64(vrx_peak_high, high >> 8);
      vrx_over_low  += ((low >> 8) > vrx_limit);
      vrx_over_high += ((high >> 8) > vrx_limit);
    end

    if (rec_no_time != ((no_time > 1023) ? 1023 : no_time))
      return $sformatf("no_time %0d, expected %0d", rec_no_time, no_time);
    for (int b = 0; b < 8; b++) begin
      if (rec_offset[b] < offset_sure[b] || rec_offset[b] > offset_may[b])
        return $sformatf("offset bin %0d holds %0d, expected %0d to %0d (packets %0d to %0d)",
                         b, rec_offset[b], offset_sure[b], offset_may[b], start, start + hits - 1);
      if (rec_gap[b] < gap_sure[b] || rec_gap[b] > gap_may[b])
        return $sformatf("gap bin %0d holds %0d, expected %0d to %0d (packets %0d to %0d)",
                         b, rec_gap[b], gap_sure[b], gap_may[b], start, start + hits - 1);
    end
    if (rec_cb_peak < cb_peak_low || rec_cb_peak > cb_peak_high)
      return $sformatf("cb_peak %0d, expected %0d to %0d", rec_cb_peak, cb_peak_low, cb_peak_high);
    if (rec_vrx_peak < vrx_peak_low || rec_vrx_peak > vrx_peak_high)
      return $sformatf("vrx_peak %0d, expected %0d to %0d", rec_vrx_peak, vrx_peak_low, vrx_peak_high);
    if (rec_cb_over < min64(cb_over_low, 4095) || rec_cb_over > min64(cb_over_high, 4095))
      return $sformatf("cb_over %0d, expected %0d to %0d", rec_cb_over, cb_over_low, cb_over_high);
    if (rec_vrx_over < min64(vrx_over_low, 4095) || rec_vrx_over > min64(vrx_over_high, 4095))
      return $sformatf("vrx_over %0d, expected %0d to %0d", rec_vrx_over, vrx_over_low, vrx_over_high);

    if (commit) begin
      sq_next[f]      = start + hits;
      sq_cb[f]        = cb;
      sq_vrx[f]       = vrx;
      sq_any[f]       = any;
      sq_have_last[f] = have_last;
      sq_last_true[f] = last_true;
      sq_last_gen[f]  = last_gen;
      if (either.size() > 0)
        note($sformatf("flow %0d: %0d packets of uncertain time resolved as mask %0d",
                       f, either.size(), mask));
      for (int n = 0; n < either.size(); n++)
        if (!mask[n] && fl_group[f] == 3)
          between_invalid++;
    end
    return "";
  endfunction

  // ==========================================================================
  // Final checks
  // ==========================================================================
  task automatic final_checks();
    longint low [5];
    longint high [5];
    for (int p = 0; p < PORTS; p++) begin
      frame_counts(p, NEVER, NEVER, low, high);
      for (int n = 0; n < 5; n++) begin
        if (n == 3)
          continue;
        if (port_sum[p][n] < low[n] || port_sum[p][n] > high[n])
          fail($sformatf("port %0d: %s total %0d, expected %0d to %0d", p, counter_name(n),
                         port_sum[p][n], low[n], high[n]));
      end
    end
    if (host_errors_seen != host_bad_sent)
      fail($sformatf("host error counts add to %0d, %0d bad packets were sent", host_errors_seen,
                     host_bad_sent));

    for (int f = 0; f < flow_count; f++) begin
      bit can_off, can_on;
      if (fl_mode[f] != MODE_STREAM && fl_mode[f] != MODE_SEQUENCE)
        continue;
      registration_over(f, now_ps(), now_ps(), can_off, can_on);
      if (!can_on || can_off)
        continue;
      if (fl_mode[f] == MODE_SEQUENCE) begin
        if (sq_next[f] != seq_log[f].size())
          fail($sformatf("flow %0d: %0d of its packets never reported", f, seq_log[f].size() - sq_next[f]));
        continue;
      end
      if (!st_has_reg[f]) begin
        fail($sformatf("flow %0d: registered but never reported", f));
        continue;
      end
      for (int p = 0; p < PORTS; p++) begin
        longint total, sure, may, sure_valid;
        if (!fl_ports[f][p])
          continue;
        stream_bounds(f, p, st_reg_ps[f], NEVER, NEVER, sure, may, sure_valid);
        total = st_bins[f][fl_bin[f][p]];
        if (drops_allowed && port_rotation[p].size() == 1 && variant_per_mille == 0 && sure == may) begin
          // one flow on the port: every accepted descriptor is in the records exactly once
          if (total + st_no_time[f] != sure - port_sum[p][3] && total != sure - port_sum[p][3])
            fail($sformatf("flow %0d port %0d: %0d packets reported, %0d sent less %0d dropped", f, p,
                           total, sure, port_sum[p][3]));
          continue;
        end
        if (drops_allowed)
          sure -= port_sum[p][3];
        if (total > may || total + st_no_time[f] < sure)
          fail($sformatf("flow %0d port %0d: %0d packets reported in all, expected %0d to %0d", f, p,
                         total, sure, may));
      end
    end
  endtask

  // ==========================================================================
  // Flows made by the bench
  // ==========================================================================
  // Index (bits 10:0) and tag (bits 22:11) of a key, by the CRC of
  // Ektara-WTA Interface, section 2.4
  function automatic logic [22:0] key_hash(input logic [139:0] key);
    logic [31:0] crc;
    bit          feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 139; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc[22:0];
  endfunction

  // The bench's hash against the flows that the reference model wrote
  function automatic void check_key_hash();
    for (int f = 0; f < flow_count; f++)
      if (fl_mode[f] != 0 && key_hash(fl_key[f]) != {12'(fl_tag[f]), 11'(fl_index[f])})
        fail($sformatf("bench: key hash of flow %0d gives %06x, the model's index %0d tag %03x", f,
                       key_hash(fl_key[f]), fl_index[f], fl_tag[f]));
  endfunction

  // A new flow on the ports of a mask, in one bank (or any bank for -1), on an
  // index from low_index up that no other flow uses. Its rates are zero.
  function automatic int add_flow(input int mode, input logic [7:0] ports, input int bank,
                                  input int bin, input int profile, input int low_index = 0);
    int           f, index;
    bit           taken;
    logic [22:0]  hash;
    logic [139:0] key;
    f = flow_count;
    if (f >= FLOWS_MAX) begin
      fail("bench: flow table full");
      return 0;
    end
    for (int n = 0; n < 100000; n++) begin
      key = {32'h0A0B_0000 | 32'(n), 32'hEF00_0002, 16'd7000, 16'(5000 + f), 12'd0, 32'(32'h5100_0000 + n)};
      hash = key_hash(key);
      index = int'(hash[10:0]);
      taken = (bank >= 0 && index % 8 != bank) || index < low_index;
      for (int g = 0; g < flow_count; g++)
        if (fl_mode[g] != 0 && fl_index[g] == index)
          taken = 1;
      if (!taken)
        break;
    end
    fl_mode[f]     = mode;
    fl_group[f]    = 0;
    fl_profile[f]  = profile;
    fl_cb_rate[f]  = 0;
    fl_vrx_rate[f] = 0;
    fl_index[f]    = index;
    fl_tag[f]      = int'(hash[22:11]);
    fl_ports[f]    = ports;
    for (int p = 0; p < PORTS; p++)
      fl_bin[f][p] = bin;
    fl_late[f]     = 1;
    fl_key[f]      = key;
    fl_active[f]   = 1;
    fl_sequence[f] = f * 1000;
    flow_count     = f + 1;
    return f;
  endfunction

  // ---- a flow past 65,535 packets in one interval ------------------------------
  // Its offset and gap bins stop at 65,535. Both rates are zero and its profile's
  // limits are 0 and 1, so the levels reach their clamp and both violation counts
  // stop at 4,095.
  localparam int FULL_OFFSET_BIN = 3;
  localparam int FULL_GAP_BIN    = 1;

  bit full_sent     = 0;
  bit full_reported = 0;

  function automatic string full_record(input int f);
    if (!full_sent) begin
      if (rec_peak_word != {4'd0, 2'(fl_profile[f]), 58'd0} || rec_hist_word != '0)
        return $sformatf("peaks %h and bins %h before any packet", rec_peak_word, rec_hist_word);
      return "";
    end
    if (full_reported)
      return (rec_hist_word == '0 && rec_peak_word[57:0] == '0) ? "" :
             $sformatf("peaks %h and bins %h after the interval of the burst", rec_peak_word, rec_hist_word);
    full_reported = 1;
    for (int b = 0; b < 8; b++) begin
      if (rec_offset[b] != ((b == FULL_OFFSET_BIN) ? 65535 : 0))
        return $sformatf("offset bins %p, expected bin %0d at 65535 and the rest 0", rec_offset, FULL_OFFSET_BIN);
      if (rec_gap[b] != ((b == FULL_GAP_BIN) ? 65535 : 0))
        return $sformatf("gap bins %p, expected bin %0d at 65535 and the rest 0", rec_gap, FULL_GAP_BIN);
    end
    if (rec_cb_peak != 4095 || rec_vrx_peak != 4095 || rec_cb_over != 4095 || rec_vrx_over != 4095 ||
        rec_no_time != 0)
      return $sformatf("peaks cb %0d vrx %0d, over cb %0d vrx %0d, no_time %0d; expected 4095 for all four and 0",
                       rec_cb_peak, rec_vrx_peak, rec_cb_over, rec_vrx_over, rec_no_time);
    return "";
  endfunction

  // ==========================================================================
  // Scenario steps
  // ==========================================================================
  logic [39:0] config_words [0:63];

  task automatic setup_clocks(input longint rx_half, input bit same_phase);
    core_half_ps = longint'(core_period_ns * 500.0);
    for (int p = 0; p < PORTS; p++) begin
      rx_half_ps[p]  = rx_half;
      rx_phase_ps[p] = same_phase ? 0 : longint'($urandom_range(0, 2 * int'(rx_half) - 1));
      rx_running[p]  = 1;
    end
  endtask

  task automatic load_config(input string name, input bit with_interval = 1);
    for (int n = 0; n < 64; n++)
      config_words[n] = {8'hFF, 32'h0};
    $readmemh({CASES, name, ".config.hex"}, config_words);
    for (int n = 0; n < 64 && config_words[n][39:32] != 8'hFF; n++)
      if (with_interval || config_words[n][39:32] != 0)
        config_write(int'(config_words[n][39:32]), longint'(config_words[n][31:0]));
    wait_host_idle();
  endtask

  task automatic power_up();
    core_rst_n = 0;
    tod_rst_n  = 0;
    for (int p = 0; p < PORTS; p++)
      set_rx_reset(p, 0);
    clocks_go = 1;
    tod_window_lo_ps = 0;
    tod_window_hi_ps = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      rx_time_lo_ps[p] = 0;
      rx_time_hi_ps[p] = NEVER;
    end
    #200;
    tod_rst_n = 1;
    tod_window_hi_ps = now_ps() + tod_settle_ps;
    for (int p = 0; p < PORTS; p++) begin
      #($urandom_range(0, 3000) / 1000.0);
      set_rx_reset(p, 1);
      rx_time_hi_ps[p] = now_ps() + rx_settle_ps;
    end
    #3;
    core_rst_n = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    longint limit;
    limit = now_ps() + 5000000;
    while (!host_in_tready && now_ps() < limit)
      @(posedge core_clk);
    if (!host_in_tready)
      fail("host_in_tready did not rise within 5 us of the core reset");
  endtask

  task automatic register_start();
    for (int f = 0; f < flow_count; f++)
      if ((fl_mode[f] == MODE_STREAM || fl_mode[f] == MODE_SEQUENCE || fl_mode[f] == MODE_ORDER) &&
          fl_late[f] == 0)
        register_flow(f, 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);
  endtask

  task automatic start_traffic(input int mode);
    build_rotations();
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = mode;
  endtask

  task automatic all_ports(input int mode);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = mode;
  endtask

  task automatic wait_ports_idle();
    bit busy;
    do begin
      #5;
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (port_busy(p) || port_jobs[p].size() > 0)
          busy = 1;
    end while (busy);
  endtask

  // sequence flows stop sending around events that make stamps uncertain
  task automatic sequence_pause(input logic [7:0] ports, input bit pause);
    for (int f = 0; f < flow_count; f++)
      if (fl_mode[f] == MODE_SEQUENCE && (fl_ports[f] & ports) != 0)
        fl_active[f] = !pause;
  endtask

  task automatic wait_intervals(input int count, input longint limit_ns);
    longint limit;
    bit     caught_up;
    limit = now_ps() + limit_ns * 1000;
    do begin
      #20;
      caught_up = 1;
      for (int p = 0; p < PORTS; p++)
        if (port_records[p] < interval_times.size())
          caught_up = 0;
    end while ((interval_times.size() < count || !caught_up) && now_ps() < limit);
    if (interval_times.size() < count)
      fail($sformatf("only %0d interval records within %0d ns", interval_times.size(), limit_ns));
  endtask

  // everything sent has been reported
  function automatic bit accounted();
    longint low [5];
    longint high [5];
    for (int p = 0; p < PORTS; p++) begin
      frame_counts(p, NEVER, NEVER, low, high);
      for (int n = 0; n < 5; n++)
        if (n != 3 && port_sum[p][n] < low[n])
          return 0;
    end
    if (host_errors_seen != host_bad_sent)
      return 0;
    for (int f = 0; f < flow_count; f++) begin
      bit can_off, can_on;
      if (fl_mode[f] != MODE_STREAM && fl_mode[f] != MODE_SEQUENCE)
        continue;
      registration_over(f, now_ps(), now_ps(), can_off, can_on);
      if (!can_on || can_off)
        continue;
      if (fl_mode[f] == MODE_SEQUENCE) begin
        if (sq_next[f] != seq_log[f].size())
          return 0;
        continue;
      end
      for (int p = 0; p < PORTS; p++) begin
        longint sure, may, sure_valid;
        if (!fl_ports[f][p])
          continue;
        stream_bounds(f, p, st_reg_ps[f], NEVER, NEVER, sure, may, sure_valid);
        if (drops_allowed)
          sure -= port_sum[p][3];
        if (st_bins[f][fl_bin[f][p]] + st_no_time[f] < sure)
          return 0;
      end
    end
    return 1;
  endfunction

  task automatic rx_clocks(input bit run);
    for (int p = 0; p < PORTS; p++)
      rx_running[p] = run;
  endtask

  task automatic flush_and_check(input longint quiet_ns);
    int     target, seen;
    longint limit;
    all_ports(PORT_OFF);
    wait_ports_idle();
    #(real'(quiet_ns));
    rx_clocks(0);
    if (cfg_interval == 0) begin
      config_write(0, 1);
      wait_host_idle();
    end

    // the sweep running now may have passed some flows already
    target = interval_times.size() + 2;
    limit = now_ps() + 40000000;
    seen = interval_times.size();
    while (interval_times.size() < target && now_ps() < limit) begin
      @(posedge core_clk);
      if (interval_times.size() != seen) begin
        seen = interval_times.size();
        if (accounted())
          break;
      end
    end
    if (now_ps() >= limit)
      fail("no sweep finished within 40 us of the traffic's end");
    final_checks();
  endtask

  task automatic wait_settled();
    longint settled_ps;
    settled_ps = tod_window_hi_ps;
    for (int p = 0; p < PORTS; p++)
      if (rx_time_hi_ps[p] > settled_ps)
        settled_ps = rx_time_hi_ps[p];
    if (settled_ps > now_ps() && settled_ps < NEVER)
      #(real'(settled_ps - now_ps()) / 1000.0);
  endtask

  // ---- resets ----------------------------------------------------------------
  task automatic core_reset_start();
    longint now;
    now = now_ps();
    core_rst_n = 0;
    core_loss_lo_ps = now - 100000;
    core_loss_hi_ps = NEVER;
    host_queue.delete();
    for (int f = 0; f < flow_count; f++) begin
      if (fl_mode[f] == 0)
        continue;
      add_reg_event(f, now, 0, 1);
      st_has_reg[f] = 0;
      st_reg_ps[f]  = now;
    end
    for (int p = 0; p < PORTS; p++) begin
      frame_t kept [$];
      foreach (frame_log[p][i])
        if (frame_log[p][i].end_ps >= now - 100000) begin
          frame_t frame;
          frame = frame_log[p][i];
          if (frame.certainty == COUNT_SURE)
            frame.certainty = COUNT_MAYBE;
          kept.push_back(frame);
        end
      frame_log[p] = kept;
      port_records[p] = 0;
      for (int n = 0; n < 5; n++)
        port_sum[p][n] = 0;
    end
    interval_times.delete();
    interval_first  = 1;
    interval_set_ps = NEVER;
    init_end_ps     = NEVER;
    sweep_low_ps    = -1;
    cfg_interval    = 0;
    host_bad_sent   = host_errors_seen;
    sweep_number++;
    sweep_last_index = -1;
    flow_records_sweep = 0;
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    core_loss_hi_ps = now_ps() + 200000;
  endtask

  task automatic tod_reset_start();
    tod_rst_n = 0;
    epoch_events++;
    epoch_generation++;
    tod_window_lo_ps = now_ps() - 20000;
    tod_window_hi_ps = NEVER;
  endtask

  task automatic tod_reset_end();
    tod_rst_n = 1;
    tod_window_hi_ps = now_ps() + tod_settle_ps;
  endtask

  task automatic rx_reset_start(input int p);
    set_rx_reset(p, 0);
    loss_lo_ps[p] = now_ps() - 60000;

    // frames still being received or in the FIFO may be lost
    foreach (frame_log[p][i])
      if (frame_log[p][i].end_ps >= loss_lo_ps[p] && frame_log[p][i].certainty == COUNT_SURE)
        frame_log[p][i].certainty = COUNT_MAYBE;
    for (int f = 0; f < flow_count; f++) begin
      foreach (stream_log[f][p][i])
        if (stream_log[f][p][i].sop_ps + 30000 >= loss_lo_ps[p] && stream_log[f][p][i].certainty == COUNT_SURE)
          stream_log[f][p][i].certainty = COUNT_MAYBE;
      foreach (seq_log[f][i])
        if (seq_log[f][i].port == p && seq_log[f][i].sop_ps + 30000 >= loss_lo_ps[p])
          fail($sformatf("bench: packet %0d of sequence flow %0d is in the loss window of port %0d", i, f, p));
    end
    loss_hi_ps[p] = NEVER;
    rx_time_lo_ps[p] = now_ps();
    rx_time_hi_ps[p] = NEVER;
  endtask

  task automatic rx_reset_end(input int p);
    set_rx_reset(p, 1);
    loss_hi_ps[p] = now_ps() + 10 * rx_half_ps[p];
    rx_time_hi_ps[p] = now_ps() + rx_settle_ps;
  endtask

  task automatic rx_reset_pulse(input int p, input longint width_ps);
    rx_reset_start(p);
    #(real'(width_ps) / 1000.0);
    rx_reset_end(p);
  endtask

  task automatic tod_step(input longint value);
    @(posedge tod_clk);
    step_edge_ps    = tod_edge_ps;
    step_edge_value = tod_edge_value;
    tod_step_value = value;
    tod_step_pending = 1;
    @(negedge tod_clk);
    #0.001;
    epoch_events++;
    epoch_generation++;
    tod_window_lo_ps = now_ps() - 20000;
    tod_window_hi_ps = now_ps() + tod_settle_ps;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- eight ports at line rate with minimum frames -------------------------
  task automatic run_workload();
    watchdog_ns = 60000;
    setup_clocks(1280, 0);
    load_flows("workload");
    scan_running       = 1;
    variant_per_mille  = 25;
    host_ready_percent = 95;
    power_up();
    load_config("workload");
    register_start();
    wait_settled();
    start_traffic(PORT_LINE);
    #3000;
    host_bad_packet(0);
    #3000;
    host_bad_packet(4);
    #4000;
    flush_and_check(500);
    $display("FIGURE dropped_descriptors %0d", dropped_total);
  endtask

  // ---- every queue backlogged -------------------------------------------------
  task automatic run_saturation();
    real    rate;
    longint operations;
    bit     backlogged;
    watchdog_ns = 90000;
    setup_clocks(320, 1);
    load_flows("saturation");
    drops_allowed = 1;
    stamps_monotonic = 0;
    lat_packet_ps = NEVER / 4;
    power_up();
    load_config("saturation");
    register_start();
    wait_settled();
    start_traffic(PORT_BACK);

    // the first mark once the queues are full, the second after a whole sweep
    #1500;
    config_write(0, 1);
    while (!port_records_all(2))
      #100;
    flush_and_check(300);

    operations = 2048;
    backlogged = 1;
    for (int p = 0; p < PORTS; p++) begin
      operations += port_good[p][1] - port_dropped[p][1];
      if (port_dropped[p][1] == 0)
        backlogged = 0;
    end
    if (!backlogged)
      fail("a queue ran empty in the measured interval");
    for (int p = 0; p < PORTS; p++)
      if (interval_lengths.size() >= 2 &&
          (port_good[p][1] - port_dropped[p][1]) * 80 < interval_lengths[1])
        fail($sformatf("port %0d had %0d descriptors granted in %0d cycles, below one in 80", p,
                       port_good[p][1] - port_dropped[p][1], interval_lengths[1]));
    if (interval_lengths.size() < 2) begin
      fail("the measured interval has no interval record");
    end else begin
      rate = real'(operations) * 1000.0 / (real'(interval_lengths[1]) * core_period_ns);
      $display("%0d operations in %0d cycles with every queue backlogged", operations,
               interval_lengths[1]);
      $display("FIGURE engine_mpps %0d", int'($floor(rate)));
    end

    one_bank_service();
    full_bins();
  endtask

  // rx clocks in phase with the core clock, at its period or a fraction of
  // it, and tod_clk faster by the same ratio, so that every port's time copy
  // keeps its nominal ratio to the time of day. The clocks start 40 rx cycles
  // ahead of the traffic, which gives each time copy three loads.
  task automatic fast_clocks(input longint half_ps);
    for (int p = 0; p < PORTS; p++)
      rx_half_ps[p] = half_ps;
    tod_half_ps = (4000 * 2 * half_ps) / 2560;
    @(posedge core_clk);
    rx_clocks(1);
    #(real'(80 * half_ps) / 1000.0);
  endtask

  // Every port backlogged with one flow, all in bank 6, each at its own row.
  // While the requester at the round-robin pointer waits on the bank's write
  // slot, no other request to that bank may be granted. Six flows could
  // otherwise take the slot in turn, each on the row of the write that it
  // meets, and the other ports would never be served. A frame every 5 ns
  // keeps each such flow backlogged at one grant in six cycles. The traffic
  // starts at a mark, which closes the interval of the sweep just ended, and
  // fills the interval after it. The write of interval 0 comes while that
  // interval's sweep runs, so its interval record is the last.
  task automatic one_bank_service();
    int     first, flows [PORTS];
    longint limit;
    watchdog_ns += 60000;
    check_key_hash();
    for (int f = 0; f < flow_count; f++)
      fl_active[f] = 0;
    for (int p = 0; p < PORTS; p++) begin
      flows[p] = add_flow(MODE_STREAM, 8'(1 << p), 6, p, 2);
      register_flow(flows[p], 1);
    end
    wait_host_idle();
    first = interval_times.size();
    limit = now_ps() + 30000000;
    while (interval_times.size() == first && now_ps() < limit)
      #20;
    first = interval_times.size();
    fast_clocks(core_half_ps / 2);
    start_traffic(PORT_BACK);
    wait_intervals(first + 1, 40000);
    #100;
    config_write(0, 0);
    all_ports(PORT_OFF);
    wait_ports_idle();
    rx_clocks(0);
    wait_intervals(first + 2, 40000);
    for (int p = 0; p < PORTS; p++) begin
      fl_active[flows[p]] = 0;
      if (port_good[p].size() <= first + 1 || interval_lengths.size() <= first + 1)
        fail($sformatf("one bank: port %0d has no record of the measured interval", p));
      else if ((port_good[p][first + 1] - port_dropped[p][first + 1]) * 80 < interval_lengths[first + 1])
        fail($sformatf("one bank: port %0d had %0d descriptors granted in %0d cycles, below one in 80", p,
                       port_good[p][first + 1] - port_dropped[p][first + 1], interval_lengths[first + 1]));
    end
  endtask

  // One flow on all eight ports, past 65,535 packets in one interval. With
  // the fast clocks the ports stamp the frames that start together with one
  // arrival, every gap is 0 or one frame, and all gaps fall into bin 1 once
  // gap edge 0 is 0. Eight frames every ten cycles leave the engine idle for
  // two, so the frames of one round are granted before the next.
  localparam int FULL_ROUNDS = 8200;

  task automatic full_bins();
    int f;
    watchdog_ns += 120000;
    config_write(16, 0);
    for (int k = 1; k < 7; k++)
      config_write(16 + k, 1000);
    f = add_flow(MODE_FULL, 8'hFF, -1, FULL_OFFSET_BIN, 3);
    register_flow(f, 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);
    fast_clocks(core_half_ps);
    full_sent = 1;
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < FULL_ROUNDS; n++)
        port_jobs[p].push_back('{flow: f, kind: FRAME_GOOD, idle_after: 2, bin: FULL_OFFSET_BIN,
                                 marker: 0});
    wait_ports_idle();
    #1000;
    rx_clocks(0);
    config_write(0, 1);
    wait_intervals(interval_times.size() + 1, 40000);
    if (!full_reported)
      fail($sformatf("no record of the flow driven past 65535 packets (index %0d)", fl_index[f]));
  endtask

  function automatic bit port_records_all(input int count);
    for (int p = 0; p < PORTS; p++)
      if (port_records[p] < count)
        return 0;
    return 1;
  endfunction

  // ---- every port's flows in one bank ----------------------------------------
  task automatic run_bank_stall();
    watchdog_ns = 40000;
    setup_clocks(1280, 1);
    load_flows("bank_stall");
    power_up();
    load_config("bank_stall");
    register_start();
    wait_settled();
    start_traffic(PORT_LINE);
    #5000;
    flush_and_check(300);
  endtask

  // ---- same index at distances 1 to 7, registrations, sweeps ---------------
  task automatic run_hazards();
    int a_flow, b_flow, g_flow;
    watchdog_ns = 60000;
    setup_clocks(1280, 1);
    load_flows("hazards");
    stream_levels_exact = 1;
    host_ready_percent  = 90;
    host_gap_percent    = 20;
    for (int f = 0; f < flow_count; f++) begin
      if (fl_group[f] == 1) a_flow = f;
      if (fl_group[f] == 2) b_flow = f;
      if (fl_group[f] == 4) g_flow = f;
    end
    power_up();
    load_config("hazards");
    register_start();
    wait_settled();
    start_traffic(PORT_LINE);
    #1500;

    // a burst of registrations for flows whose packets already arrive
    for (int f = 0; f < flow_count; f++)
      if (fl_group[f] == 6)
        register_flow(f, 1);
    host_bad_packet(1);
    #2000;

    // the colliding flow takes the index over
    register_flow(a_flow, 0);
    register_flow(g_flow, 1);
    #2000;

    // registered again while its packets arrive: its counts restart
    register_flow(b_flow, 1);
    #2000;
    flush_and_check(300);
  endtask

  // ---- host_out held low during a sweep, past the interval -------------------
  task automatic run_host_stall();
    watchdog_ns = 60000;
    setup_clocks(1280, 1);
    load_flows("host_stall");
    host_ready_percent = 90;
    power_up();
    load_config("host_stall");
    register_start();

    // idle until shortly before the first mark
    rx_clocks(0);
    while (now_ps() < init_end_ps + cfg_interval * core_half_ps * 2 - 1200000)
      #100;
    rx_clocks(1);
    #100;
    start_traffic(PORT_LINE);

    // held low from early in the sweep until after the next interval has expired
    while (flow_records_sweep == 0)
      #20;
    host_stall_until_ps = now_ps() + cfg_interval * core_half_ps * 2 + 1000000;
    while (now_ps() < host_stall_until_ps)
      #100;
    #1000;
    flush_and_check(300);
    if (extended_seen == 0)
      fail("host_out was held low past an interval, but no interval record says extended");
  endtask

  // ---- rx resets alone ------------------------------------------------------
  task automatic run_rx_reset();
    int     between, miss, probe;
    longint release_count;
    watchdog_ns = 50000;
    setup_clocks(1280, 0);
    load_flows("rx_reset");
    variant_per_mille = 20;
    variant_long      = 1;
    for (int f = 0; f < flow_count; f++) begin
      if (fl_group[f] == 3) between = f;
      if (fl_group[f] == 4) miss = f;
      if (fl_group[f] == 1 && fl_ports[f][0]) probe = f;
    end
    fl_active[between] = 0;
    fl_active[miss] = 0;
    power_up();
    load_config("rx_reset");
    register_start();
    wait_settled();
    start_traffic(PORT_LINE);
    #1000;

    // mid-traffic
    sequence_pause(8'h04, 1);
    #200;
    rx_reset_pulse(2, 64000);
    #200;
    sequence_pause(8'h04, 0);

    // while idle
    port_mode[5] = PORT_OFF;
    wait_ports_quiet(5);
    #200;
    rx_reset_pulse(5, 64000);
    #200;
    port_mode[5] = PORT_LINE;

    // A frame in the first cycle after the reset, then a packet whose stamp may be
    // invalid between two packets of a flow on another port. The two releases are
    // 256 rx cycles (655.36 ns) apart, half a snapshot period out of step, so the
    // rx time cannot be valid 15 ns after both.
    port_mode[0] = PORT_OFF;
    port_mode[1] = PORT_OFF;
    port_mode[3] = PORT_OFF;
    wait_ports_quiet(0);
    wait_ports_quiet(1);
    wait_ports_quiet(3);
    release_count = rx_negedges[0] + 120;
    for (int attempt = 0; attempt < 2; attempt++) begin
      between_attempt(between, probe, miss, release_count);
      release_count += 256;
    end
    port_mode[0] = PORT_LINE;
    port_mode[1] = PORT_LINE;
    port_mode[3] = PORT_LINE;
    #500;

    // mid-traffic again on another port
    sequence_pause(8'h80, 1);
    #200;
    rx_reset_pulse(7, 64000);
    #200;
    sequence_pause(8'h80, 0);
    #800;
    flush_and_check(300);
    if (between_invalid == 0)
      fail("the rx time was valid 15 ns after both releases of port 0, so no invalid stamp fell between two packets");
  endtask

  int between_invalid = 0;

  task automatic between_attempt(input int between, input int probe, input int miss,
                                 input longint release_count);
    wait (rx_negedges[0] >= release_count - 60);
    port_jobs[1].push_back('{flow: between, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1});
    wait (rx_negedges[0] >= release_count - 26);
    rx_reset_start(0);
    wait (rx_negedges[0] >= release_count - 1);
    port_jobs[0].push_back('{flow: probe, kind: FRAME_RUNT, idle_after: 3, bin: -1, marker: 0});
    port_jobs[0].push_back('{flow: between, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1});
    wait (rx_negedges[0] >= release_count);
    #0.001;
    rx_reset_end(0);
    #125;
    port_jobs[1].push_back('{flow: between, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1});
    port_jobs[3].push_back('{flow: miss, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1});
    #150;
    port_jobs[1].push_back('{flow: between, kind: FRAME_GOOD, idle_after: 2, bin: -1, marker: -1});
    #100;
  endtask

  task automatic wait_ports_quiet(input int p);
    while (port_busy(p) || port_jobs[p].size() > 0)
      #5;
  endtask

  // ---- time of day: odd advances, steps and resets ---------------------------
  logic [95:0] step_words [0:7];

  // Flows registered after each step take their first packet in that step's epoch,
  // so every epoch value meets a row whose epoch is still 0.
  task automatic tod_phase(input longint value, input int mode, input longint run_ns,
                           input int probes, input longint boundary_ns);
    sequence_pause(8'hFF, 1);
    tod_step(value);
    tod_advance_mode = mode;
    wait_settled();
    for (int f = 0; f < flow_count; f++)
      if (fl_group[f] == probes)
        register_flow(f, 1);
    wait_host_idle();
    #100;
    if (boundary_ns > 0)
      boundary_frames(boundary_ns);
    sequence_pause(8'hFF, 0);
    #(real'(run_ns));
    tod_advance_mode = 0;
  endtask

  // Each port sends a frame of its sequence flow in the first rx cycle whose
  // stamp surely falls after a tick boundary, and one 11 cycles earlier. At an
  // offset of 0 either stamp reads the tick of its own side exactly.
  task automatic boundary_frames(input longint boundary_ns);
    longint edge_ps [PORTS];
    longint push_at [$];
    int     push_port [$];
    longint boundary_ps, after_ps, period_ps;
    int     mode;
    mode = port_mode[0];
    all_ports(PORT_OFF);
    wait_ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      wait_rx_posedge(p);
      edge_ps[p] = now_ps();
    end
    boundary_ps = now_ps() + boundary_ns * 1000 - true_ps(now_ps());
    if (boundary_ps < now_ps() + 400000)
      fail("bench: the tick boundary comes too soon after the step to place frames around it");
    for (int p = 0; p < PORTS; p++) begin
      period_ps = 2 * rx_half_ps[p];
      after_ps = edge_ps[p] + ((boundary_ps + stamp_behind_ps + 100 - edge_ps[p] + period_ps - 1) /
                               period_ps) * period_ps;
      for (int n = 0; n < 2; n++) begin
        longint at;
        int     slot;
        at = after_ps - (n ? 0 : 11 * period_ps) - rx_half_ps[p] - 300;
        slot = 0;
        while (slot < push_at.size() && push_at[slot] <= at)
          slot++;
        push_at.insert(slot, at);
        push_port.insert(slot, p);
      end
    end
    foreach (push_at[n]) begin
      int flow;
      if (push_at[n] > now_ps())
        #(real'(push_at[n] - now_ps()) / 1000.0);
      flow = -1;
      for (int f = 0; f < flow_count; f++)
        if (fl_group[f] == 2 && fl_ports[f][push_port[n]])
          flow = f;
      port_jobs[push_port[n]].push_back('{flow: flow, kind: FRAME_GOOD, idle_after: 2, bin: 4,
                                          marker: 0});
    end
    wait_ports_idle();
    all_ports(mode);
  endtask

  task automatic run_tod();
    int wide [2];
    int wide_bins [6] = '{0, 1, 2, 5, 6, 7};
    watchdog_ns = 60000;
    setup_clocks(1280, 1);
    load_flows("tod");

    // Two flows share the ports (0 to 5 and 2 to 7), so that a port whose
    // epoch differs from the others' turns packets into first packets
    check_key_hash();
    for (int n = 0; n < 2; n++) begin
      wide[n] = add_flow(MODE_STREAM, n ? 8'hFC : 8'h3F, -1, 0, 2);
      fl_late[wide[n]] = 0;
      for (int k = 0; k < 6; k++)
        fl_bin[wide[n]][2 * n + k] = wide_bins[k];
    end
    sequence_bins = '{4, 4, 4, 4, 4, 3, 5, 2, 6, 1};
    for (int p = 0; p < PORTS; p++)
      port_space[p] = 24;
    for (int n = 0; n < 8; n++)
      step_words[n] = '1;
    $readmemh({CASES, "tod.steps.hex"}, step_words);
    power_up();
    load_config("tod");
    register_start();
    wait_settled();
    start_traffic(PORT_SPACED);
    #800;

    // advances of 7 and 9 ns now and then
    tod_advance_mode = 1;
    #1500;
    tod_advance_mode = 0;

    // a forward step before a tick boundary, crossed with 9 ns advances; a
    // backward one crossed with 7 ns advances; a step just under 2^40 ns
    tod_phase(longint'(step_words[0][95:32]), 2, 1600, 3, 0);
    tod_phase(longint'(step_words[1][95:32]), 3, 1600, 4, 0);
    tod_phase(longint'(step_words[2][95:32]), 0, 1200, 5, longint'(step_words[3][95:32]));

    // reset alone, mid-traffic
    sequence_pause(8'hFF, 1);
    tod_reset_start();
    #64;
    tod_reset_end();
    wait_settled();
    sequence_pause(8'hFF, 0);
    #800;

    // reset while idle, with a step in the first cycle after it
    all_ports(PORT_OFF);
    wait_ports_idle();
    #200;
    tod_reset_start();
    #64;
    @(posedge tod_clk);
    tod_step_value = longint'(tod_ns) + 64'd5000000;
    tod_step_pending = 1;
    @(negedge tod_clk);
    #0.001;
    tod_reset_end();
    epoch_events++;
    wait_settled();
    all_ports(PORT_SPACED);
    #800;

    // two more steps take the epoch to 7 and wrap it to 1, each meeting
    // rows registered again after the step
    tod_phase(longint'(tod_ns) + 64'd5000000, 0, 600, 4, 0);
    tod_phase(longint'(tod_ns) + 64'd5000000, 0, 800, 5, 0);
    flush_and_check(300);
  endtask

  // ---- flows silent across seven time steps ----------------------------------
  // The epoch takes seven values, so a row last written seven steps ago holds
  // the epoch of the time base now running. Each flow sends one packet, stays
  // silent through seven steps of one kind and sends a second. The second is a
  // first packet (Ektara-WTA Interface, section 8.2, rule 3), with no gap binned
  // and no drain.
  localparam longint WRAP_TOD_NS       = 64'd23923613663669889;
  localparam int     WRAP_RETRIES      = 3;
  localparam int     OFFSET_RESET [7]  = '{-1000, -100, -10, 0, 10, 100, 1000};
  localparam int     GAP_RESET    [7]  = '{1000, 2000, 5000, 10000, 20000, 50000, 100000};

  // A clearing pass takes about 2,100 core cycles on an idle engine and twice
  // that beside a sweep, with which it takes turns. Once traffic has stopped,
  // the epoch owed after the last step waits for one such pass at most. The
  // bound adds half as much again and the time that the ports' time takes to
  // settle, and a packet sent later must carry valid time.
  localparam int     PASS_CYCLES       = 4200;

  function automatic longint take_bound_ps();
    return longint'(real'(PASS_CYCLES) * 1.5 * core_period_ns * 1000.0) + tod_settle_ps;
  endfunction

  // the bench's copy of the bin edges after a core reset
  function automatic void edges_at_reset();
    for (int k = 0; k < 7; k++) begin
      cfg_offset_edge[k] = 32'(OFFSET_RESET[k]);
      cfg_gap_edge[k]    = 24'(GAP_RESET[k]);
    end
  endfunction

  function automatic string wrap_record(input int f);
    wr_records[f]++;
    wr_last_ps[f] = now_ps();
    if (!wr_armed[f])
      return (rec_peak_word[57:0] == '0 && rec_hist_word == '0) ? "" :
             $sformatf("peaks %h and bins %h before its first packet", rec_peak_word, rec_hist_word);
    if (rec_offset[4] != 0)
      wr_holding[f]++;
    for (int b = 0; b < 8; b++) begin
      wr_offset[f][b] += rec_offset[b];
      wr_gap[f][b]    += rec_gap[b];
    end
    wr_no_time[f]  += rec_no_time;
    wr_cb_over[f]  += rec_cb_over;
    wr_vrx_over[f] += rec_vrx_over;
    if (rec_cb_peak > wr_cb_peak[f])
      wr_cb_peak[f] = rec_cb_peak;
    if (rec_vrx_peak > wr_vrx_peak[f])
      wr_vrx_peak[f] = rec_vrx_peak;
    return "";
  endfunction

  function automatic void wrap_arm(input int f);
    wr_armed[f] = 1;
    for (int b = 0; b < 8; b++) begin
      wr_offset[f][b] = 0;
      wr_gap[f][b]    = 0;
    end
    wr_no_time[f]  = 0;
    wr_cb_peak[f]  = 0;
    wr_vrx_peak[f] = 0;
    wr_cb_over[f]  = 0;
    wr_vrx_over[f] = 0;
    wr_holding[f]  = 0;
  endfunction

  // one good frame of the flow on port 0; returns its start of packet
  task automatic wrap_send(input int f, output longint sop);
    wr_sop_ps[f] = -1;
    port_jobs[0].push_back('{flow: f, kind: FRAME_GOOD, idle_after: 2, bin: 4, marker: 0});
    wait (wr_sop_ps[f] >= 0);
    sop = wr_sop_ps[f];
  endtask

  task automatic wrap_wait_record(input int f, input longint after_ps);
    longint limit;
    limit = now_ps() + 60000000;
    while (wr_last_ps[f] <= after_ps && now_ps() < limit)
      #20;
    if (wr_last_ps[f] <= after_ps)
      fail($sformatf("no record of flow %0d (index %0d) within 60 us", f, fl_index[f]));
  endtask

  task automatic wrap_until(input longint at_ps);
    if (at_ps > now_ps())
      #(real'(at_ps - now_ps()) / 1000.0);
  endtask

  // the flow's records against two packets of valid time and their rules
  function automatic void wrap_check(input int f, input string name, input int gap_bin,
                                     input int peak, input int over, input int no_time);
    string what;
    what = (gap_bin < 0) ? "every gap bin 0" : $sformatf("gap bin %0d = 1 and every other 0", gap_bin);
    for (int b = 0; b < 8; b++)
      if (wr_gap[f][b] != ((b == gap_bin) ? 1 : 0))
        fail($sformatf("%s: flow %0d gap bin %0d = %0d, expected %s; gap bins %p", name, f, b,
                       wr_gap[f][b], what, wr_gap[f]));
    for (int b = 0; b < 8; b++)
      if (wr_offset[f][b] != ((b == 4) ? 2 : 0))
        fail($sformatf("%s: flow %0d offset bins %p, expected bin 4 = 2 and every other 0", name, f,
                       wr_offset[f]));
    if (wr_cb_peak[f] != peak || wr_vrx_peak[f] != peak)
      fail($sformatf("%s: flow %0d peaks cb %0d vrx %0d, expected %0d", name, f, wr_cb_peak[f],
                     wr_vrx_peak[f], peak));
    if (wr_cb_over[f] != over || wr_vrx_over[f] != over)
      fail($sformatf("%s: flow %0d over counts cb %0d vrx %0d, expected %0d", name, f, wr_cb_over[f],
                     wr_vrx_over[f], over));
    if (wr_no_time[f] != no_time)
      fail($sformatf("%s: flow %0d no_time %0d, expected %0d", name, f, wr_no_time[f], no_time));
    $display("%s: flow %0d (index %0d) offset %p gap %p peaks cb %0d vrx %0d over cb %0d vrx %0d no_time %0d in %0d record(s)",
             name, f, fl_index[f], wr_offset[f], wr_gap[f], wr_cb_peak[f], wr_vrx_peak[f], wr_cb_over[f],
             wr_vrx_over[f], wr_no_time[f], wr_holding[f]);
  endfunction

  // Kind 0 steps forward by 200 to 300 us, kind 1 by 20 to 200 ns or back by
  // up to 500 ns, and kind 2 is a tod reset of the minimum length.
  task automatic wrap_part(input int f, input int kind, input int peak, input int over);
    string  name;
    longint first_ps, last_step_ps, second_ps, first_ns, second_ns, attempt_ps;
    int     invalid;
    case (kind)
      0:       name = "epoch_wrap, seven forward steps";
      1:       name = "epoch_wrap, seven small steps";
      default: name = "epoch_wrap, seven tod resets";
    endcase

    // both packets fall between two sweeps of the flow
    wrap_wait_record(f, now_ps());
    wrap_arm(f);
    wrap_send(f, first_ps);
    first_ns = wr_arrival[f];

    for (int n = 0; n < 7; n++) begin
      longint delta;
      wrap_until(first_ps + 1000000 + longint'(n) * 1500000);
      if (kind == 2) begin
        tod_reset_start();
        #64;
        tod_reset_end();
      end else begin
        if (kind == 0)
          delta = longint'($urandom_range(200000, 300000));
        else if ($urandom_range(0, 1) == 0)
          delta = longint'($urandom_range(20, 200));
        else
          delta = -longint'($urandom_range(1, 500));
        @(negedge tod_clk);
        #0.001;
        tod_step(longint'(tod_ns) + delta);
      end
      last_step_ps = now_ps();
    end

    // A packet without valid time leaves the row as it was (rule 2), so one
    // sent before time_valid rises is sent again after the flow's next record.
    // Past the take bound, a packet without valid time is an error.
    invalid = 0;
    attempt_ps = last_step_ps + 1500000 - rx_half_ps[0];
    forever begin
      wrap_until(attempt_ps);
      wrap_send(f, second_ps);
      second_ns = wr_arrival[f];
      wrap_wait_record(f, second_ps + lat_packet_ps);
      if (wr_no_time[f] == invalid || wr_offset[f][4] >= 2)
        break;
      if (second_ps >= last_step_ps + take_bound_ps()) begin
        fail($sformatf("%s: the packet %0d ns after the last step had no valid time, past the take bound of %0d ns",
                       name, (second_ps - last_step_ps) / 1000, take_bound_ps() / 1000));
        invalid++;
        break;
      end
      if (invalid >= WRAP_RETRIES)
        break;
      invalid++;
      $display("%s: the packet %0d ns after the last step had no valid time, sent again", name,
               (second_ps - last_step_ps) / 1000);
      attempt_ps = now_ps();
    end
    $display("%s: arrivals %0d and %0d ns, %0d ns apart across the steps, the second %0d ns after the last step",
             name, first_ns, second_ns, (second_ns - first_ns) & 64'hFF_FFFF_FFFF,
             (second_ps - last_step_ps) / 1000);
    wrap_check(f, name, -1, peak, over, invalid);
    wr_armed[f] = 0;
  endtask

  task automatic epoch_wrap_parts();
    int flows [3];
    watchdog_ns = now_ps() / 1000 + 200000;

    // three flows on port 0, taken in the order of their sweeps
    for (int n = 0; n < 3; n++)
      flows[n] = add_flow(MODE_WRAP, 8'h01, -1, 4, 0);
    flows.sort() with (fl_index[item]);
    fl_profile[flows[2]]  = 1;
    fl_cb_rate[flows[2]]  = 4096;
    fl_vrx_rate[flows[2]] = 2048;

    // A larger interval_cycles that arrives once the interval in progress has
    // expired under the old value leaves its extended bit set, so the marks
    // are stopped first and the new value written after the sweep in flight.
    rx_clocks(1);
    if (cfg_interval != 0) begin
      config_write(0, 0);
      wait_host_idle();
      wait_intervals(interval_times.size() + 1, 20000);
    end
    config_write(0, 14000);

    // bin edges at their reset values, limits of 1 for the drained flow
    config_write(2, 32'h0001_0001);
    for (int k = 0; k < 7; k++) begin
      if (cfg_offset_edge[k] != 32'(OFFSET_RESET[k]))
        config_write(8 + k, longint'(OFFSET_RESET[k]) & 64'hFFFF_FFFF);
      if (cfg_gap_edge[k] != 24'(GAP_RESET[k]))
        config_write(16 + k, GAP_RESET[k]);
    end
    wait_host_idle();

    // the time of day of the fault's first packet
    @(negedge tod_clk);
    #0.001;
    tod_step(WRAP_TOD_NS - 20000);
    wait_settled();
    foreach (flows[n])
      register_flow(flows[n], 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);

    // Zero rates leave the levels counting packets. The third flow drains at
    // rates that empty its bucket within the 11.5 us between its packets, so a
    // drain across the resets shows in its peaks and over counts too.
    for (int kind = 0; kind < 3; kind++)
      wrap_part(flows[kind], kind, 2, (kind == 2) ? 1 : 0);

    held_parts();
  endtask

  task automatic run_epoch_wrap();
    setup_clocks(1280, 1);
    flow_count = 0;
    edges_at_reset();
    power_up();
  endtask

  // ---- descriptors held across seven time steps -----------------------------
  // A descriptor leaves its port after the frame's last beat. When the ToD unit
  // takes seven epochs during a long frame, the frame's descriptor reaches its
  // row after the epoch value that it carries has been taken again. The flow's
  // next timed packet, in the new time base, is still a first packet
  // (Ektara-WTA Interface, section 8.2, rule 3).
  //
  // A descriptor granted within about two tod_clk cycles before a take is not
  // covered. Its grant cycle cannot be seen at the ports and moves with the
  // pipeline's latency, so no step placed from the ports is known to meet it.
  localparam longint HELD_SETTLE_PS = 4500000;
  localparam longint HELD_AFTER_PS  = 20000000;

  // the parts use different epochs, so that two bits of the held path are exercised
  localparam int     HELD_EPOCH [2] = '{5, 3};

  int epoch_now  = 1;
  int burst_flow = -1;
  int port_pushed [PORTS];

  // steps forward by 200 to 300 us, 5 tod_clk cycles apart, the first at the
  // next falling edge but one
  task automatic quick_steps(input int count, output longint last_ps);
    for (int n = 0; n < count; n++) begin
      if (n > 0)
        repeat (4) @(negedge tod_clk);
      else
        @(negedge tod_clk);
      #0.001;
      tod_step(longint'(tod_ns) + longint'($urandom_range(200000, 300000)));
      last_ps = now_ps();
    end
  endtask

  // Every epoch but the one in use is clean after the core reset or the part
  // before, so seven quick steps take six of them at once. The seventh waits for
  // the pass over the epoch in use, up to about 4,200 core cycles beside a sweep.
  // No row then holds any epoch, and the steps on to the part's own epoch and
  // each take of the part itself are immediate.
  task automatic settle_epochs(input int value);
    longint last_ps;
    quick_steps(7, last_ps);
    wrap_until(last_ps + HELD_SETTLE_PS);
    if (value != epoch_now) begin
      quick_steps((value - epoch_now + 7) % 7, last_ps);
      wrap_until(last_ps + tod_settle_ps);
      epoch_now = value;
    end
  endtask

  // Timed packets of an unregistered flow through every port. The first burst
  // brings each port's count of descriptors since the core reset to 8 and the
  // second to 16, so each half of a 16-entry queue is written last once. An
  // entry that stays held after it is read then holds the epoch in use, and the
  // seventh step of the settle that follows can never take it.
  task automatic held_burst(input int half);
    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = (8 * half - port_pushed[p] % 16 + 16) % 16;
      repeat (count)
        port_jobs[p].push_back('{flow: burst_flow, kind: FRAME_GOOD, idle_after: 2, bin: 4, marker: 0});
      port_pushed[p] += count;
    end
    wait_ports_idle();
  endtask

  task automatic held_send(input int f, input int p, input int bytes, output longint sop);
    wr_frame_bytes[f] = bytes;
    wr_sop_ps[f] = -1;
    port_jobs[p].push_back('{flow: f, kind: FRAME_GOOD, idle_after: 2, bin: 4, marker: 0});
    port_pushed[p]++;
    wait (wr_sop_ps[f] >= 0);
    sop = wr_sop_ps[f];
  endtask

  // Kind 0 steps the time seven times during a 1,500-byte frame on port 0, and
  // kind 1 resets it seven times during a 9,000-byte frame on port 1.
  task automatic held_part(input int f, input int kind, input int peak, input int over);
    string  name;
    int     port, beats;
    longint first_ps, last_ps, second_ps, first_ns, second_ns, start_ps;
    name = (kind == 0) ? "epoch_wrap, seven steps during a frame" : "epoch_wrap, seven tod resets during a frame";
    port = kind;

    held_burst(kind + 1);
    settle_epochs(HELD_EPOCH[kind]);
    wrap_arm(f);
    held_send(f, port, (kind == 0) ? 1500 : 9000, first_ps);
    first_ns = wr_arrival[f];
    beats = (wr_frame_bytes[f] + 7) / 8;

    // from 40 ns after the first beat, all before the last beat
    wrap_until(first_ps + 32000);
    if (kind == 0) begin
      quick_steps(7, last_ps);
    end else begin
      start_ps = first_ps + 40000;
      for (int n = 0; n < 7; n++) begin
        wrap_until(start_ps);
        tod_reset_start();
        #64;
        tod_reset_end();
        last_ps = now_ps();
        start_ps += longint'($urandom_range(264, 324)) * 1000;
      end
    end
    if (last_ps >= first_ps + longint'(beats - 1) * 2 * rx_half_ps[port])
      fail($sformatf("%s: bench: the last change of time came after the frame's last beat", name));

    // The frame is granted within about 1 us of the last change, so the second
    // packet comes well past the take bound and must carry valid time.
    wrap_until(last_ps + HELD_AFTER_PS - rx_half_ps[port]);
    held_send(f, port, 0, second_ps);
    second_ns = wr_arrival[f];
    wrap_wait_record(f, second_ps + lat_packet_ps);
    if (wr_no_time[f] != 0)
      fail($sformatf("%s: %0d of the flow's two packets had no valid time, the second %0d ns after the last change of time, past the take bound of %0d ns",
                     name, wr_no_time[f], (second_ps - last_ps) / 1000, take_bound_ps() / 1000));
    $display("%s: epoch %0d, arrivals %0d and %0d ns, %0d ns apart, the last change %0d ns after the first beat of %0d, the second packet %0d ns after it",
             name, epoch_now, first_ns, second_ns, (second_ns - first_ns) & 64'hFF_FFFF_FFFF,
             (last_ps - first_ps) / 1000, beats, (second_ps - last_ps) / 1000);
    wrap_check(f, name, -1, peak, over, 0);
    wr_armed[f] = 0;
  endtask

  // ---- a descriptor held in its link head -----------------------------------
  // A frame of port 0 granted alone leaves the arbiter's pointer on link 1. When
  // the held frame's descriptor then reaches link 0 in the same cycle as one from
  // each other port, all in its bank, it is granted last and waits about 13
  // cycles in the link head, where its port no longer reports its epoch. Seven
  // steps during the frame take every other epoch, so the ToD unit owes the
  // frame's own epoch, 5, all that time. The other ports' frames start while
  // time is invalid and carry none.
  //
  // The held frame's grant starts a clearing pass over epoch 5 even if the ToD
  // unit has already taken the value, so a row written in the old time base is
  // seen only by a packet granted before the pass reaches it. The flow's index
  // is therefore in the upper half, and its next packet follows 500 ns after the
  // last step. That packet has no valid time, since the take waits for the
  // pass, and the one sent past the take bound must be a first packet.
  localparam longint LINK_NEXT_PS = 500000;

  task automatic held_link_part();
    string  name;
    int     f, bank, beats;
    int     others [PORTS];
    longint first_ps, last_ps, end_ps, next_ps, second_ps, first_ns, second_ns;
    name = "epoch_wrap, a descriptor in its link head";
    watchdog_ns = now_ps() / 1000 + 60000;

    // one flow of the held flow's bank per port, on distinct indices
    f = add_flow(MODE_WRAP, 8'h01, -1, 4, 0, 1024);
    bank = fl_index[f] % 8;
    for (int p = 0; p < PORTS; p++)
      others[p] = add_flow(MODE_MISS, 8'(1 << p), bank, 4, 0);

    // A core reset leaves every epoch clean, the marks stopped and the pointer
    // on link 0.
    wait_ports_idle();
    core_reset_start();
    #64;
    core_reset_end();
    wait_ready();
    edges_at_reset();
    register_flow(f, 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);

    // epoch 5, with port 0's frame sent while time is invalid
    quick_steps(4, last_ps);
    epoch_now = 5;
    wrap_until(last_ps + 100000);
    port_jobs[0].push_back('{flow: others[0], kind: FRAME_GOOD, idle_after: 2, bin: 4, marker: 0});
    wrap_until(last_ps + tod_settle_ps);

    // the held frame, with seven steps during it and the other ports' frames
    // ending on its last beat
    wrap_arm(f);
    held_send(f, 0, 1500, first_ps);
    first_ns = wr_arrival[f];
    beats = (wr_frame_bytes[f] + 7) / 8;
    end_ps = first_ps + longint'(beats - 1) * 2 * rx_half_ps[0];
    wrap_until(first_ps + 32000);
    quick_steps(7, last_ps);
    if (last_ps >= end_ps)
      fail($sformatf("%s: bench: the last step came after the frame's last beat", name));
    wrap_until(end_ps - 15 * rx_half_ps[0] - 300);
    for (int p = 1; p < PORTS; p++)
      port_jobs[p].push_back('{flow: others[p], kind: FRAME_GOOD, idle_after: 2, bin: 4, marker: 0});

    // next packet before the pass reaches the row, and one past the take bound
    wrap_until(last_ps + LINK_NEXT_PS - rx_half_ps[0]);
    wrap_send(f, next_ps);
    config_write(0, 14000);
    wrap_until(last_ps + take_bound_ps());
    wrap_send(f, second_ps);
    second_ns = wr_arrival[f];
    wrap_wait_record(f, second_ps + lat_packet_ps);
    $display("%s: epoch 5, arrivals %0d and %0d ns, %0d ns apart, the last step %0d ns after the first beat of %0d, packets %0d and %0d ns after it",
             name, first_ns, second_ns, (second_ns - first_ns) & 64'hFF_FFFF_FFFF,
             (last_ps - first_ps) / 1000, beats, (next_ps - last_ps) / 1000, (second_ps - last_ps) / 1000);
    wrap_check(f, name, -1, 2, 0, 1);
    wr_armed[f] = 0;
  endtask

  // Both flows use profile 1, whose limits are 1. The second drains at rates
  // that would empty its levels between its two packets.
  task automatic held_parts();
    int steps_flow, resets_flow;
    watchdog_ns = now_ps() / 1000 + 140000;

    // A core reset returns the epoch to 1 and leaves no row holding one, so
    // the bench knows each epoch from the steps that follow.
    core_reset_start();
    #64;
    core_reset_end();
    wait_ready();
    edges_at_reset();
    epoch_now = 1;
    for (int p = 0; p < PORTS; p++)
      port_pushed[p] = 0;
    config_write(0, 14000);
    config_write(2, 32'h0001_0001);

    burst_flow  = add_flow(MODE_MISS, 8'hFF, -1, 4, 0);
    steps_flow  = add_flow(MODE_WRAP, 8'h01, -1, 4, 1);
    resets_flow = add_flow(MODE_WRAP, 8'h02, -1, 4, 1);
    fl_cb_rate[resets_flow]  = 4096;
    fl_vrx_rate[resets_flow] = 2048;
    register_flow(steps_flow, 1);
    register_flow(resets_flow, 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);

    held_part(steps_flow, 0, 2, 1);
    held_part(resets_flow, 1, 2, 1);
    held_link_part();
  endtask

  // ---- a stored arrival older than 2^40 ns ------------------------------------
  // The white-box top (wta_top_backdoor_tb) carries out the requests below,
  // since the sign-off bench keeps out of the design.
  localparam int BACKDOOR_AGE_FORCE   = 1;
  localparam int BACKDOOR_AGE_RELEASE = 2;
  localparam int BACKDOOR_WRITE       = 3;
  localparam int BACKDOOR_READ        = 4;

  int          backdoor_request = 0;
  int          backdoor_done    = 0;
  int          backdoor_op      = 0;
  int          backdoor_index   = 0;
  logic [39:0] backdoor_value   = '0;

  task automatic backdoor(input int op, input int index, input logic [39:0] value);
    int done;
    done = backdoor_done;
    backdoor_op    = op;
    backdoor_index = index;
    backdoor_value = value;
    backdoor_request++;
    #10;
    if (backdoor_done == done)
      fail({"run ", test, " needs the white-box top wta_top_backdoor_tb to reach the design"});
  endtask

  // The row is given the arrival of a packet sent 2^40 + 500 ns before the
  // second. Two passes of the scrubber, paced by age_due held high, age it,
  // so the second packet reads a gap of at least 2^24 ns (rule 4).
  task automatic run_arrival_wrap();
    int          f;
    longint      first_ps, second_ps, plan_ps, first_ns;
    logic [39:0] stored;
    watchdog_ns = 100000;
    setup_clocks(1280, 1);
    flow_count = 0;
    edges_at_reset();
    f = add_flow(MODE_WRAP, 8'h01, -1, 4, 0);
    power_up();
    wait_settled();
    register_flow(f, 1);
    wait_host_idle();
    #(real'(lat_register_ps) / 1000.0);

    wrap_arm(f);
    wrap_send(f, first_ps);
    first_ns = wr_arrival[f];
    #2000;
    backdoor(BACKDOOR_AGE_FORCE, fl_index[f], '0);
    repeat (20000)
      @(posedge core_clk);
    backdoor(BACKDOOR_AGE_RELEASE, fl_index[f], '0);
    #200;

    // the write is read back, since an operation in flight on the row would
    // write its own copy over it
    plan_ps = now_ps() + 2000000;
    stored = 40'(wrap_ns(now_ps()) + (plan_ps - now_ps()) / 1000 - 500);
    backdoor(BACKDOOR_WRITE, fl_index[f], stored);
    #1000;
    backdoor(BACKDOOR_READ, fl_index[f], '0);
    if (backdoor_value != stored)
      fail($sformatf("arrival_wrap: the row of index %0d holds last_arrival %0d, written %0d",
                     fl_index[f], backdoor_value, stored));
    wrap_until(plan_ps);
    wrap_send(f, second_ps);
    $display("arrival_wrap: arrivals %0d and %0d ns, last_arrival %0d written between them, %0d ns before the second modulo 2^40",
             first_ns, wr_arrival[f], stored,
             (wr_arrival[f] - longint'(stored)) & 64'hFF_FFFF_FFFF);
    #2000;

    // an interval_cycles below the count so far ends the interval at once
    config_write(0, 14000);
    wrap_wait_record(f, second_ps + lat_packet_ps);
    wrap_check(f, "arrival_wrap", 7, 1, 0, 0);
    wr_armed[f] = 0;
  endtask

  // ---- core reset alone -----------------------------------------------------
  task automatic reregister();
    sequence_pause(8'hFF, 1);
    #(real'(lat_packet_ps) / 1000.0);
    register_start();
    sequence_pause(8'hFF, 0);
  endtask

  task automatic run_core_reset();
    watchdog_ns = 50000;
    setup_clocks(1280, 1);
    load_flows("core_reset");
    for (int p = 0; p < PORTS; p++)
      port_space[p] = 18;
    variant_per_mille = 20;
    lat_packet_ps = 600000;
    power_up();
    if (test == "init")
      first_sweep_empty();
    load_config("core_reset");
    register_start();
    wait_settled();
    start_traffic(PORT_SPACED);
    #2000;

    // mid-traffic, with a configuration write from the first cycle after it
    core_reset_start();
    #64;
    @(negedge core_clk);
    core_reset_end();
    config_write(0, 1);
    wait_ready();
    @(negedge core_clk);
    if (first_ready_cycle < 257)
      fail($sformatf("host_in_tready rose %0d cycles after core reset, before the init pass ended",
                     first_ready_cycle));
    load_config("core_reset", 0);

    // The first sweep finds no flow, and packets before registration change
    // nothing. host_out is held low until after it ends, so its interval record
    // waits behind the port records of its interval.
    host_stall_until_ps = now_ps() + 11000000;
    wait_intervals(1, 30000);
    if (empty_sweeps == 0)
      fail("the first sweep after core reset reported flows before any registration");
    reregister();
    #2500;

    // while idle
    all_ports(PORT_OFF);
    wait_ports_idle();
    #300;
    core_reset_start();
    #64;
    core_reset_end();
    wait_ready();
    load_config("core_reset");
    register_start();
    all_ports(PORT_SPACED);
    #2000;
    flush_and_check(300);
  endtask

  // The init run starts from SRAM rows that Verilator's reset randomization
  // fills (+verilator+rand+reset+2). After the init pass no row may hold a
  // flow: the first sweep, whose packets come from flows not yet registered,
  // must report none. The core reset run follows.
  task automatic first_sweep_empty();
    watchdog_ns += 20000;
    load_config("core_reset", 0);
    start_traffic(PORT_SPACED);
    #1000;
    config_write(0, 1);
    wait_intervals(1, 20000);
    if (flow_records != 0 || empty_sweeps == 0)
      fail($sformatf("the first sweep after power-up reported %0d flows before any registration",
                     flow_records));
    all_ports(PORT_OFF);
    wait_ports_idle();
    config_write(0, 0);
    wait_host_idle();
  endtask

  // ---- every reset at its minimum length, together --------------------------
  task automatic run_resets();
    watchdog_ns = 50000;
    setup_clocks(1280, 0);
    load_flows("resets");
    for (int p = 0; p < PORTS; p++)
      port_space[p] = 14;
    lat_packet_ps = 600000;
    power_up();
    load_config("resets");
    register_start();
    wait_settled();
    start_traffic(PORT_SPACED);
    #1500;
    for (int round = 0; round < 2; round++) begin
      #($urandom_range(0, 20000) / 1000.0);
      sequence_pause(8'hFF, 1);
      #200;
      core_reset_start();
      tod_reset_start();
      for (int p = 0; p < PORTS; p++)
        rx_reset_start(p);
      #64;
      core_reset_end();
      tod_reset_end();
      for (int p = 0; p < PORTS; p++)
        rx_reset_end(p);
      config_write(0, 1);
      wait_ready();
      load_config("resets", 0);
      register_start();
      wait_settled();
      sequence_pause(8'hFF, 0);
      #1500;
    end
    flush_and_check(300);
  endtask

  // ---- a steady flow at 270,000 packets per second ---------------------------
  // The rx and tod clocks run 40 times faster than nominal, together, so the time
  // copy sees its nominal ratio while the core clock keeps its rate. The rx clocks
  // run only from 40 cycles before a frame, long enough for three snapshot loads,
  // to a few cycles after it. Each tick boundary in the run gets a frame on every
  // port in the first cycle whose stamp surely falls after it (offset -1) and one
  // 11 cycles earlier (offset 0), so a late or early tick shows in bins 3 and 4.
  logic [31:0] drift_cycles [0:255];

  typedef struct {
    longint cycle;
    int     port;
    int     flow;
    int     bin;
  } drift_event_t;

  function automatic void drift_insert(ref drift_event_t events [$], input longint cycle,
                                       input int port, input int flow, input int bin);
    int slot;
    slot = events.size();
    while (slot > 0 && events[slot - 1].cycle > cycle)
      slot--;
    events.insert(slot, '{cycle: cycle, port: port, flow: flow, bin: bin});
  endfunction

  task automatic run_drift();
    int           count, probe [PORTS];
    longint       start_ps, grid_ps, design_start, last_cycle, tick, boundary;
    drift_event_t events [$];
    watchdog_ns = 40000;
    setup_clocks(1280, 1);
    load_flows("drift");
    for (int n = 0; n < 256; n++)
      drift_cycles[n] = '1;
    $readmemh({CASES, "drift.schedule.hex"}, drift_cycles);
    $readmemh({CASES, "drift.expect.hex"}, drift_expect);
    drift_check = 1;
    for (int f = 0; f < flow_count; f++)
      if (fl_group[f] == 3)
        for (int p = 0; p < PORTS; p++)
          if (fl_ports[f][p])
            probe[p] = f;
    power_up();
    load_config("drift");
    register_start();
    wait_settled();
    rx_clocks(0);
    @(posedge tod_clk);
    tod_half_ps = 100;
    for (int p = 0; p < PORTS; p++)
      rx_half_ps[p] = 32;
    #20;
    rx_clocks(1);
    @(posedge port[0].clk);
    grid_ps = 2 * rx_half_ps[0];
    start_ps = now_ps() + 40 * grid_ps;
    rx_clocks(0);
    design_start = true_ps(start_ps);

    // the schedule, then frames at every tick boundary in its span
    count = 0;
    while (count < 255 && drift_cycles[count + 1] != '1)
      count++;
    for (int k = 0; k <= count; k++)
      for (int p = 0; p < 2; p++)
        drift_insert(events, longint'(drift_cycles[k]), p, p, 3);
    last_cycle = longint'(drift_cycles[count]);
    tick = ticks_of_ps(design_start) + 1;
    boundary = (tick * 100000000 + 8) / 9;
    while (boundary < design_start + last_cycle * 2560) begin
      longint after;
      after = (boundary + stamp_behind_ps + 100 - design_start + 2559) / 2560;
      for (int p = 0; p < PORTS; p++) begin
        bit clash;
        clash = 0;
        if (p < 2)
          for (int k = 0; k <= count; k++)
            if (longint'(drift_cycles[k]) > after - 40 && longint'(drift_cycles[k]) < after + 30)
              clash = 1;
        if (!clash) begin
          drift_insert(events, after - 11, p, probe[p], 1000);
          drift_insert(events, after, p, probe[p], 999);
        end
      end
      tick++;
      boundary = (tick * 100000000 + 8) / 9;
    end

    // frames close together share one stretch of running clocks
    for (int n = 0; n < events.size(); ) begin
      longint first, last;
      int     stop;
      first = events[n].cycle;
      stop = n;
      while (stop < events.size() && (stop == n || events[stop].cycle < events[stop - 1].cycle + 40))
        stop++;
      last = events[stop - 1].cycle;
      #(real'(start_ps + first * grid_ps - 40 * grid_ps - now_ps()) / 1000.0);
      rx_clocks(1);
      for (int e = n; e < stop; e++) begin
        longint at;
        at = start_ps + events[e].cycle * grid_ps - grid_ps - 22;
        if (at > now_ps())
          #(real'(at - now_ps()) / 1000.0);
        port_jobs[events[e].port].push_back('{flow: events[e].flow, kind: FRAME_GOOD, idle_after: 2,
                                               bin: events[e].bin, marker: 0});
      end
      #(real'(start_ps + last * grid_ps + 30 * grid_ps - now_ps()) / 1000.0);
      rx_clocks(0);
      n = stop;
    end
    #20;
    @(posedge tod_clk);
    tod_half_ps = 4000;
    flush_and_check(50);
  endtask

  function automatic void drift_compare(input int f);
    int values [4];
    values = '{rec_cb_peak, rec_vrx_peak, rec_cb_over, rec_vrx_over};
    if (f > 1)
      return;
    for (int n = 0; n < 4; n++) begin
      int low, high;
      low  = int'(drift_expect[4 * f + n][31:16]);
      high = int'(drift_expect[4 * f + n][15:0]);
      if (values[n] < low || values[n] > high)
        fail($sformatf("flow %0d drift: field %0d is %0d, the floor-difference drain gives %0d to %0d",
                       f, n, values[n], low, high));
    end
  endfunction

  // ---- the model-checking cases at their grant distances --------------------
  // Every port sends the same number of minimum frames from the same rx cycle,
  // with rx and tod clocks four times faster than nominal, so all eight queues
  // stay backlogged and the arbiter serves the links in strict rotation. The
  // distance between two links is then fixed, and a registration or a sweep
  // is served after link 7. Each burst's flows and its event come from the
  // case files, and every record is compared with the engine model's.
  localparam int EVENT_REGISTER = 1;
  localparam int EVENT_STEP     = 2;
  localparam int EVENT_MARK     = 3;
  localparam int ANY_PLACEMENT  = 'hFFFF;
  localparam int EXPECT_MAX     = 1024;

  logic [95:0]  order_bursts [0:7];
  logic [415:0] order_expect [0:EXPECT_MAX-1];
  int           order_alive  [16][$];
  bit           order_fixed  [16];
  bit           order_inside [16][int];
  int           order_seen   [FLOWS_MAX][4];

  function automatic int order_flow(input int burst, input int p);
    for (int f = 0; f < flow_count; f++)
      if (fl_group[f] == burst && fl_ports[f][p] && (fl_mode[f] == MODE_ORDER || fl_mode[f] == MODE_MISS))
        return f;
    return -1;
  endfunction

  task automatic order_burst(input logic [95:0] word);
    int     burst, frames, event_kind, event_frame;
    longint start;
    burst       = int'(word[95:92]);
    frames      = int'(word[91:84]);
    event_kind  = int'(word[83:80]);
    event_frame = int'(word[79:72]);

    // all jobs are queued between two falling edges, so every port starts together
    @(negedge port[0].clk);
    #0.05;
    start = rx_negedges[0];
    for (int p = 0; p < PORTS; p++) begin
      int f, delay;
      f = order_flow(burst, p);
      delay = int'(word[4 * p +: 4]);
      if (f < 0)
        continue;
      if (delay >= 8)
        port_jobs[p].push_back('{flow: -1, kind: FRAME_GOOD, idle_after: delay - 8, bin: -1, marker: 0});
      for (int n = 0; n < frames; n++)
        port_jobs[p].push_back('{flow: f, kind: FRAME_GOOD, idle_after: 2, bin: fl_bin[f][p], marker: 0});
    end

    // the event, while the queues are backlogged
    wait (rx_negedges[0] >= start + 10 * event_frame);
    case (event_kind)
      EVENT_REGISTER:
        for (int slot = 0; slot < 2; slot++) begin
          logic [7:0] entry;
          entry = word[64 - 8 * slot +: 8];
          if (entry[0])
            register_flow(int'(entry[7:2]), int'(entry[1]));
        end
      EVENT_STEP:
        tod_step(longint'(tod_ns) + longint'(word[55:32]));
      EVENT_MARK: begin
        config_write(0, 1);
        config_write(0, 0);
      end
      default: ;
    endcase
    wait_ports_idle();
    #400;
  endtask

  task automatic run_ordering();
    watchdog_ns = 40000;
    tod_half_ps = 1000;
    setup_clocks(320, 1);
    load_flows("ordering");
    for (int n = 0; n < 8; n++)
      order_bursts[n] = '1;
    for (int n = 0; n < EXPECT_MAX; n++)
      order_expect[n] = '1;
    $readmemh({CASES, "ordering.bursts.hex"}, order_bursts);
    $readmemh({CASES, "ordering.expect.hex"}, order_expect);
    for (int group = 0; group < 16; group++) begin
      order_alive[group].delete();
      order_fixed[group] = 0;
      order_inside[group].delete();
    end
    for (int f = 0; f < FLOWS_MAX; f++)
      for (int sweep = 0; sweep < 4; sweep++)
        order_seen[f][sweep] = 0;
    power_up();
    load_config("ordering");
    register_start();
    wait_settled();
    for (int n = 0; n < 8 && order_bursts[n] !== '1; n++)
      order_burst(order_bursts[n]);

    // the last burst's mark started the first sweep, and a second reads what followed it
    rx_clocks(0);
    wait_intervals(1, 20000);
    config_write(0, 1);
    config_write(0, 0);
    wait_intervals(2, 20000);
    final_checks();
    order_final();
  endtask

  // Fields of the record outside the entry's ranges; the first one is described
  function automatic int order_misses(input logic [415:0] entry, output string difference);
    int lsb [7]   = '{0, 12, 24, 36, 48, 58, 60};
    int width [7] = '{12, 12, 12, 12, 10, 2, 4};
    string names [7] = '{"cb_peak", "vrx_peak", "cb_over", "vrx_over", "no_time", "profile", "spare"};
    logic [63:0] low, high;
    int misses;
    low  = entry[383:320];
    high = entry[319:256];
    difference = "";
    misses = 0;
    for (int n = 0; n < 7; n++) begin
      longint value, least, most;
      value = longint'((rec_peak_word >> lsb[n]) & ((64'd1 << width[n]) - 1));
      least = longint'((low >> lsb[n]) & ((64'd1 << width[n]) - 1));
      most  = longint'((high >> lsb[n]) & ((64'd1 << width[n]) - 1));
      if (value < least || value > most) begin
        if (misses == 0)
          difference = $sformatf("%s %0d, expected %0d to %0d", names[n], value, least, most);
        misses++;
      end
    end
    for (int k = 0; k < 16; k++)
      if (rec_hist_word[16 * k +: 16] !== entry[16 * k +: 16]) begin
        string histogram;
        histogram = (k < 8) ? "offset" : "gap";
        if (misses == 0)
          difference = $sformatf("%s bin %0d holds %0d, expected %0d", histogram, k % 8,
                                 rec_hist_word[16 * k +: 16], entry[16 * k +: 16]);
        misses++;
      end
    return misses;
  endfunction

  // Placements of a burst's event that fit every record seen so far
  function automatic string order_record(input int f);
    int    matched [$];
    int    entries, group;
    bit    any;
    string closest;
    int    fewest;
    entries = 0;
    any = 0;
    closest = "";
    fewest = 1000;
    group = fl_group[f];
    for (int n = 0; n < EXPECT_MAX && order_expect[n][415:408] != 8'hFF; n++) begin
      logic [415:0] entry;
      string        difference;
      int           placement, misses;
      entry = order_expect[n];
      if (int'(entry[415:408]) != f || int'(entry[407:404]) != sweep_number)
        continue;
      entries++;
      placement = int'(entry[399:384]);
      misses = order_misses(entry, difference);
      if (misses == 0) begin
        if (placement == ANY_PLACEMENT)
          any = 1;
        matched.push_back(placement);
        order_inside[group][placement] = entry[403];
      end else if (misses < fewest) begin
        fewest = misses;
        closest = $sformatf("%s (placement %04x differs in %0d of 23 fields)", difference, placement, misses);
      end
    end
    if (sweep_number < 4)
      order_seen[f][sweep_number]++;
    if (entries == 0)
      return "the engine model gives no record of this flow in this sweep";
    if (matched.size() == 0)
      return {"record differs from the engine model's at every placement, closest: ", closest};
    if (any)
      return "";
    if (!order_fixed[group]) begin
      order_alive[group] = matched;
      order_fixed[group] = 1;
    end else begin
      int kept [$];
      foreach (order_alive[group][i])
        if (matched.sum() with (int'(item == order_alive[group][i])) > 0)
          kept.push_back(order_alive[group][i]);
      order_alive[group] = kept;
      if (kept.size() == 0)
        return "no single placement of the burst's event fits this record and the burst's other records";
    end
    return "";
  endfunction

  task automatic order_final();
    for (int f = 0; f < flow_count; f++) begin
      if (fl_mode[f] != MODE_ORDER)
        continue;
      for (int sweep = 1; sweep <= 2; sweep++) begin
        bit expected;
        expected = 0;
        for (int n = 0; n < EXPECT_MAX && order_expect[n][415:408] != 8'hFF; n++)
          if (int'(order_expect[n][415:408]) == f && int'(order_expect[n][407:404]) == sweep)
            expected = 1;
        if (expected && order_seen[f][sweep] == 0)
          fail($sformatf("flow %0d (index %0d): no record in sweep %0d, the engine model has one",
                         f, fl_index[f], sweep));
      end
    end
    for (int n = 0; n < 8 && order_bursts[n] !== '1; n++) begin
      int burst;
      bit contained;
      burst = int'(order_bursts[n][95:92]);
      if (order_bursts[n][83:80] == 0)
        continue;
      if (!order_fixed[burst]) begin
        fail($sformatf("burst %0d: no record fixed the place of its event", burst));
        continue;
      end
      contained = 1;
      foreach (order_alive[burst][i])
        if (!order_inside[burst][order_alive[burst][i]])
          contained = 0;
      $display("burst %0d: event placed at %04x, %0d placements fit", burst, order_alive[burst][0],
               order_alive[burst].size());
      if (!contained)
        fail($sformatf("burst %0d: its event may lie outside the burst, so the distances it needs may not have occurred",
                       burst));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if ($value$plusargs("test=%s", test) == 0)
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      loss_lo_ps[p]    = NEVER;
      loss_hi_ps[p]    = -1;
      rx_time_lo_ps[p] = NEVER;
      rx_time_hi_ps[p] = -1;
      rx_negedges[p]   = 0;
      port_mode[p]     = PORT_OFF;
      port_parity[p]   = 0;
      port_space[p]    = 10;
      port_records[p]  = 0;
      for (int n = 0; n < 5; n++)
        port_sum[p][n] = 0;
    end
    for (int f = 0; f < FLOWS_MAX; f++) begin
      st_reg_ps[f]       = -1;
      st_has_reg[f]      = 0;
      flow_seen_sweep[f] = 0;
      sq_next[f]         = 0;
    end
    for (int k = 0; k < 7; k++) begin
      cfg_offset_edge[k] = '0;
      cfg_gap_edge[k]    = '0;
    end
    $display("run %s, seed %0d, core_clk %0.3f ns", test, seed, core_period_ns);

    case (test)
      "workload":     run_workload();
      "saturation":   run_saturation();
      "bank_stall":   run_bank_stall();
      "hazards":      run_hazards();
      "host_stall":   run_host_stall();
      "rx_reset":     run_rx_reset();
      "tod":          run_tod();
      "core_reset":   run_core_reset();
      "init":         run_core_reset();
      "resets":       run_resets();
      "drift":        run_drift();
      "ordering":     run_ordering();
      "epoch_wrap":   run_epoch_wrap();
      "arrival_wrap": run_arrival_wrap();
      default:        fail({"unknown run ", test});
    endcase

    // flows silent through seven steps of each kind, once the tod run's own
    // flows are checked
    if (test == "tod" || test == "epoch_wrap")
      epoch_wrap_parts();

    $display("%0d flow records, %0d intervals, %0d host errors, %0d descriptors dropped",
             flow_records, sweep_number - 1, host_errors_seen, dropped_total);
    if (ready_waits.size() > 0)
      $display("host_in_tready rose %0d cycles after the last core reset", ready_waits[$]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    wait (clocks_go);
    forever begin
      #1000;
      if (now_ps() > watchdog_ns * 1000) begin
        fail($sformatf("watchdog: run %s still going after %0d ns", test, watchdog_ns));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
