// ----------------------------------------------------------------------------
// wta_port_tb.sv  Self-checking testbench of the port partition
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wta_port_tb;

  // --------------------------------------------------------------------------
  // Clocks, limits and tolerances
  // --------------------------------------------------------------------------

  localparam real RX_PERIOD    = 2.56;
  localparam real TOD_PERIOD   = 8.0;
  localparam real RX_DRIVE     = 1.0;     // inputs change this long after their clock edge
  localparam real TOD_DRIVE    = 1.0;
  localparam real RESET_MIN    = 64.0;

  // Reset windows (pin edge to internal reset), from two-flop synchronizers
  localparam real SYNC_ASSERT  = 5.0;     // internal reset is on from this many cycles after the pin falls
  localparam real SYNC_RELEASE = 1.0;     // and still on this many cycles after the pin rises

  // Frame handling times
  localparam real COUNT_LATENCY  = 40.0;  // last beat to the frame's count at the core side
  localparam real FLIGHT_TIME    = 40.0;  // last beat to a descriptor in the queue
  localparam real RX_REARM       = 4.0;   // rx cycles after release in which a start may be lost
  localparam real RX_SETTLE      = 20.0;  // a frame ending this soon after an rx release may be lost
  localparam real CORE_SETTLE    = 30.0;

  // Time copy: snapshot age, the lead of the port's time over time_ns at the
  // partition's pins, and the time from an rx release to a valid stamp
  localparam real SNAPSHOT_AGE   = 64.0;
  localparam real LEAD_MIN       = 15.04;
  localparam real LEAD_MAX       = 17.6;
  localparam real RX_TIME_VALID  = 56.0;

  localparam int  TX_MAX    = 8192;
  localparam int  RX_MAX    = 8192;
  localparam int  MARK_MAX  = 512;
  localparam int  EVENT_MAX = 256;
  localparam int  HIST_MAX  = 65536;

  localparam int  RX   = 0;
  localparam int  CORE = 1;
  localparam int  TOD  = 2;

  localparam int  GOOD    = 0;
  localparam int  ERROR   = 1;
  localparam int  NON_RTP = 2;

  localparam int  MANDATORY = 0;
  localparam int  OPTIONAL  = 1;
  localparam int  ABSENT    = 2;

  real   core_period;
  real   watchdog_ns = 200000.0;
  int    seed;
  string test_name;
  bit    clocks_go;
  bit    verbose;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         rx_clk;
  logic         tod_clk;
  logic         core_rst_n;
  logic         rx_rst_n;
  logic         tod_rst_n;
  logic [63:0]  rx_tdata;
  logic [7:0]   rx_tkeep;
  logic         rx_tvalid;
  logic         rx_tlast;
  logic         rx_tuser;
  logic [63:0]  time_ns;
  logic [31:0]  time_ticks;
  logic [23:0]  time_residue;
  logic [2:0]   time_epoch;
  logic         time_valid;
  logic         interval_mark;
  logic         desc_valid;
  logic [99:0]  desc_data;
  logic         desc_ready;
  wire  [6:0]   epoch_held;
  logic         scan_en;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  wta_port dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tvalid     (rx_tvalid),
    .rx_tlast      (rx_tlast),
    .rx_tuser      (rx_tuser),
    .tod_clk       (tod_clk),
    .tod_rst_n     (tod_rst_n),
    .time_ns       (time_ns),
    .time_ticks    (time_ticks),
    .time_residue  (time_residue),
    .time_epoch    (time_epoch),
    .time_valid    (time_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .interval_mark (interval_mark),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .epoch_held    (epoch_held),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Test cases from the reference model
  // --------------------------------------------------------------------------

  logic [73:0]  beat_mem  [0:8191];
  logic [127:0] frame_mem [0:1023];
  logic [143:0] group_mem [0:15];
  logic [127:0] time_mem  [0:255];

  int group_first [0:15];
  int group_count [0:15];
  int group_total;

  function automatic int frame_first(int f);
    return int'(frame_mem[f][127:112]);
  endfunction

  function automatic int frame_beats(int f);
    return int'(frame_mem[f][111:104]);
  endfunction

  function automatic int frame_class(int f);
    return int'(frame_mem[f][103:102]);
  endfunction

  function automatic bit frame_marker(int f);
    return frame_mem[f][101];
  endfunction

  function automatic logic [10:0] frame_index(int f);
    return frame_mem[f][100:90];
  endfunction

  function automatic logic [11:0] frame_tag(int f);
    return frame_mem[f][89:78];
  endfunction

  function automatic logic [31:0] frame_timestamp(int f);
    return frame_mem[f][77:46];
  endfunction

  function automatic int frame_kind(int f);
    return int'(frame_mem[f][29:22]);
  endfunction

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Media ticks
  // --------------------------------------------------------------------------

  function automatic logic [31:0] ticks_floor(logic [63:0] ns, int fraction);
    logic [127:0] units;
    units = {64'd0, ns} * 128'd900 + 128'(fraction);
    return 32'(units / 128'd10000000);
  endfunction

  function automatic logic [23:0] residue_of(logic [63:0] ns);
    logic [127:0] units;
    units = {64'd0, ns} * 128'd900;
    return 24'(units % 128'd10000000);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    rx_clk   = 1'b0;
    tod_clk  = 1'b0;
  end

  real rx_phase;
  real tod_phase;
  real core_phase;
  real tod_first_edge;

  bit core_on_rx = 1'b0;

  initial begin
    wait (clocks_go);
    #(core_phase);
    forever begin
      if (core_on_rx) begin
        @(rx_clk);
        core_clk = rx_clk;
      end else begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    wait (clocks_go);
    #(rx_phase);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  bit tod_stopped = 1'b0;

  initial begin
    wait (clocks_go);
    #(tod_phase);
    forever begin
      #(TOD_PERIOD / 2.0);
      if (tod_stopped && !tod_clk)
        wait (!tod_stopped);
      tod_clk = ~tod_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Reset events
  // --------------------------------------------------------------------------

  real reset_assert  [0:2][0:EVENT_MAX-1];
  real reset_release [0:2][0:EVENT_MAX-1];
  int  reset_count   [0:2];

  task automatic set_reset(int domain, bit level);
    case (domain)
      RX:      rx_rst_n   = level;
      CORE:    core_rst_n = level;
      default: tod_rst_n  = level;
    endcase
  endtask

  // Pulse a reset pin low after a delay, for a length
  task automatic reset_pulse(int domain, real delay, real length);
    int slot;
    slot = reset_count[domain];
    reset_count[domain]++;
    reset_assert[domain][slot]  = $realtime + delay;
    reset_release[domain][slot] = $realtime + delay + length;
    if (verbose)
      $display("RESET domain %0d from %0.3f to %0.3f", domain, reset_assert[domain][slot], reset_release[domain][slot]);
    fork
      begin
        #(delay);
        set_reset(domain, 1'b0);
        #(length);
        set_reset(domain, 1'b1);
      end
    join_none
  endtask

  function automatic bit in_reset_window(int domain, real t, real lead, real tail);
    real period;
    period = (domain == RX) ? RX_PERIOD : (domain == CORE) ? core_period : TOD_PERIOD;
    for (int i = 0; i < reset_count[domain]; i++)
      if (t >= reset_assert[domain][i] + lead * period &&
          t <= reset_release[domain][i] + tail * period)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Time-of-day unit of the top, driving the time bus
  // --------------------------------------------------------------------------

  longint unsigned ptp_ns;
  longint          ptp_step;
  int              tod_variant;        // 0 synchronized reset and re-derive, 1 valid at once, 2 not reset
  int              rederive_cycles;
  bit              bus_junk;

  real             hist_time  [0:HIST_MAX-1];
  longint unsigned hist_ns    [0:HIST_MAX-1];
  bit [2:0]        hist_epoch [0:HIST_MAX-1];
  bit              hist_valid [0:HIST_MAX-1];
  bit              hist_real  [0:HIST_MAX-1];
  int              hist_skew  [0:HIST_MAX-1];   // ns by which an advance of 0 to 15 differed from 8
  int              hist_count;

  initial begin
    bit [1:0]        tod_sync;
    bit [1:0]        core_sync;
    bit              unit_reset;
    bit              was_reset;
    longint unsigned previous;
    longint unsigned bus_ns;
    logic [31:0]     bus_ticks;
    logic [23:0]     bus_residue;
    bit [2:0]        epoch;
    bit              valid;
    int              countdown;
    bit              first;
    longint          advance;

    tod_sync  = 2'b00;
    core_sync = 2'b00;
    was_reset = 1'b1;
    previous  = 0;
    epoch     = 3'd1;
    valid     = 1'b0;
    countdown = 0;
    first     = 1'b1;
    hist_count = 0;
    time_ns      = '0;
    time_ticks   = '0;
    time_residue = '0;
    time_epoch   = 3'd1;
    time_valid   = 1'b0;

    forever begin
      @(posedge tod_clk);
      if (first)
        tod_first_edge = $realtime;
      first = 1'b0;

      // Synchronizers of the top
      tod_sync  = {tod_sync[0], tod_rst_n};
      core_sync = {core_sync[0], core_rst_n};
      ptp_ns    = ptp_ns + 64'd8 + 64'(ptp_step);
      ptp_step  = 0;

      case (tod_variant)
        0:       unit_reset = !tod_sync[1];
        1:       unit_reset = !tod_rst_n;
        default: unit_reset = 1'b0;
      endcase

      // Tracking, step detection and re-derivation
      if (unit_reset) begin
        bus_ns      = 0;
        bus_ticks   = 0;
        bus_residue = 0;
        valid       = 1'b0;
        was_reset   = 1'b1;
      end else begin
        advance = longint'(ptp_ns - previous);
        bus_ns  = ptp_ns;
        if (was_reset || advance < 0 || advance > 15) begin
          epoch     = (epoch == 3'd7) ? 3'd1 : epoch + 3'd1;
          valid     = 1'b0;
          countdown = (was_reset && tod_variant == 1) ? 0 : rederive_cycles;
        end
        was_reset = 1'b0;
        if (countdown > 0) begin
          countdown--;
          valid       = 1'b0;
          bus_ticks   = $urandom;
          bus_residue = 24'($urandom);
        end else begin
          valid       = 1'b1;
          bus_ticks   = ticks_floor(bus_ns, 0);
          bus_residue = residue_of(bus_ns);
        end
      end
      previous = ptp_ns;
      if (!core_sync[1])
        epoch = 3'd1;

      // History of what the bus carried, launched at this edge
      hist_time[hist_count % HIST_MAX]  = $realtime;
      hist_ns[hist_count % HIST_MAX]    = bus_junk ? 64'($urandom) : bus_ns;
      hist_epoch[hist_count % HIST_MAX] = bus_junk ? 3'($urandom) : epoch;
      hist_valid[hist_count % HIST_MAX] = bus_junk ? 1'($urandom) : valid;
      hist_real[hist_count % HIST_MAX]  = !bus_junk;
      hist_skew[hist_count % HIST_MAX]  = (!unit_reset && advance >= 0 && advance <= 15) ? int'(advance) - 8 : 0;

      #(TOD_DRIVE);
      time_ns      = hist_ns[hist_count % HIST_MAX];
      time_ticks   = bus_junk ? $urandom : bus_ticks;
      time_residue = bus_junk ? 24'($urandom) : bus_residue;
      time_epoch   = hist_epoch[hist_count % HIST_MAX];
      time_valid   = hist_valid[hist_count % HIST_MAX];
      hist_count++;
    end
  end

  function automatic int hist_at(real t);
    int k;
    if (t < tod_first_edge)
      return -1;
    k = int'($floor((t - tod_first_edge) / TOD_PERIOD + 1.0e-6));
    if (k >= hist_count)
      k = hist_count - 1;
    if (k < 0 || k <= hist_count - HIST_MAX)
      return -1;
    return k;
  endfunction

  // --------------------------------------------------------------------------
  // Receive stream
  // --------------------------------------------------------------------------

  int  tx_count;
  int  tx_frame [0:TX_MAX-1];
  real tx_sop   [0:TX_MAX-1];
  real tx_last  [0:TX_MAX-1];
  int  tx_fate  [0:TX_MAX-1];
  int  tx_match [0:TX_MAX-1];

  event frame_ended;

  // One rx cycle: drive after the edge, return at the edge that samples it
  task automatic rx_cycle(bit valid, logic [63:0] data, logic [7:0] keep, bit last, bit user);
    #(RX_DRIVE);
    rx_tvalid = valid;
    rx_tdata  = data;
    rx_tkeep  = keep;
    rx_tlast  = last;
    rx_tuser  = user;
    @(posedge rx_clk);
  endtask

  task automatic rx_idle(int cycles);
    repeat (cycles)
      rx_cycle(1'b0, {$urandom, $urandom}, 8'($urandom), 1'($urandom), 1'($urandom));
  endtask

  task automatic rx_garbage(int cycles);
    repeat (cycles)
      rx_cycle(($urandom % 4) != 0, {$urandom, $urandom}, 8'($urandom), ($urandom % 6) == 0, 1'($urandom));
  endtask

  task automatic send_frame(int f);
    int  first;
    real sop;
    first = frame_first(f);
    for (int b = 0; b < frame_beats(f); b++) begin
      rx_cycle(1'b1, beat_mem[first + b][63:0], beat_mem[first + b][71:64],
               beat_mem[first + b][72], beat_mem[first + b][73]);
      if (b == 0)
        sop = $realtime;
    end
    if (tx_count < TX_MAX) begin
      tx_frame[tx_count] = f;
      tx_sop[tx_count]   = sop;
      tx_last[tx_count]  = $realtime;
      tx_count++;
    end
    -> frame_ended;
  endtask

  // Frames of a group with gaps: 0 line rate (2 and 3 idle cycles), else random up to the mode
  int group_position [0:15];

  task automatic send_group(int group, int frames, int gap_mode);
    int f;
    for (int n = 0; n < frames; n++) begin
      f = group_first[group] + group_position[group];
      group_position[group] = (group_position[group] + 1) % group_count[group];
      send_frame(f);
      if (gap_mode == 0)
        rx_idle(2 + (tx_count % 2));
      else
        rx_idle(2 + int'($urandom % gap_mode));
    end
  endtask

  // Frames of a group while the next one ends before a deadline, then idle until it
  task automatic send_until(int group, real deadline, int gap_mode);
    int f;
    f = group_first[group] + group_position[group];
    while ($realtime + real'(frame_beats(f) + 3) * RX_PERIOD < deadline) begin
      send_group(group, 1, gap_mode);
      f = group_first[group] + group_position[group];
    end
    rx_idle_until(deadline);
  endtask

  // Idle until the next sampling edge is the first one after a time
  task automatic rx_idle_until(real t);
    while ($realtime + RX_PERIOD <= t)
      rx_idle(1);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor link and interval marks
  // --------------------------------------------------------------------------

  int  ready_mode;        // 0 high, 1 random, 2 low
  int  ready_percent;

  initial begin
    desc_ready    = 1'b1;
    interval_mark = 1'b0;
    forever begin
      @(posedge core_clk);
      if (ready_mode == 2 && !desc_ready)
        continue;
      #(core_period * 0.1);
      case (ready_mode)
        0:       desc_ready = 1'b1;
        1:       desc_ready = ($urandom % 100) < ready_percent;
        default: desc_ready = 1'b0;
      endcase
    end
  end

  real mark_time     [0:MARK_MAX-1];
  int  mark_kind     [0:MARK_MAX-1];   // 0 taken, 1 may be ignored, 2 ignored
  int  mark_frame    [0:MARK_MAX-1];   // the one frame of a quiet interval, or -1
  int  mark_count;
  bit  mark_garbage;
  bit  merge_allowed;

  task automatic issue_mark(int kind);
    @(posedge core_clk);
    #(core_period * 0.1);
    interval_mark = 1'b1;
    @(posedge core_clk);
    if (mark_count < MARK_MAX) begin
      mark_time[mark_count]  = $realtime;
      mark_kind[mark_count]  = kind;
      mark_frame[mark_count] = -1;
      mark_count++;
    end
    #(core_period * 0.1);
    interval_mark = 1'b0;
  endtask

  // Mark sampled at the first core edge from now
  task automatic mark_now(int kind);
    interval_mark = 1'b1;
    @(posedge core_clk);
    if (mark_count < MARK_MAX) begin
      mark_time[mark_count]  = $realtime;
      mark_kind[mark_count]  = kind;
      mark_frame[mark_count] = -1;
      mark_count++;
    end
    #(core_period * 0.1);
    interval_mark = 1'b0;
  endtask

  task automatic mark_later(real delay, int kind);
    fork
      begin
        #(delay);
        issue_mark(kind);
      end
    join_none
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (mark_garbage) begin
        #(core_period * 0.1);
        interval_mark = ($urandom % 16) == 0;
      end
    end
  end

  // Monitor: transfers, hold while stalled, quiet while in reset
  logic [99:0] rx_data [0:RX_MAX-1];
  real         rx_time [0:RX_MAX-1];
  int          rx_count;
  bit          monitor_on;
  bit          last_valid;
  bit          last_ready;
  logic [99:0] last_data;
  longint      core_cycles;

  always @(posedge core_clk) begin
    core_cycles++;
    if (monitor_on) begin
      if (in_reset_window(CORE, $realtime, SYNC_ASSERT, SYNC_RELEASE) && desc_valid)
        fail("desc_valid while the core side is in reset");
      else if (last_valid && !last_ready && !in_reset_window(CORE, $realtime, 0.0, SYNC_ASSERT + 1.0) &&
               (!desc_valid || desc_data !== last_data))
        fail("descriptor changed before it was taken");
      if (desc_valid && desc_ready && !in_reset_window(CORE, $realtime, SYNC_ASSERT, SYNC_RELEASE)) begin
        if (rx_count < RX_MAX) begin
          rx_data[rx_count] = desc_data;
          rx_time[rx_count] = $realtime;
          rx_count++;
        end
      end
    end
    last_valid = desc_valid;
    last_ready = desc_ready;
    last_data  = desc_data;
  end

  // --------------------------------------------------------------------------
  // Frame fates around resets
  // --------------------------------------------------------------------------

  function automatic int fate_of(int n);
    real sop;
    real last;
    real ta;
    real tr;
    int  fate;
    sop  = tx_sop[n];
    last = tx_last[n];
    fate = MANDATORY;

    // Receive reset: beats in reset are dropped, the FIFO is cleared, parsing rearms
    for (int i = 0; i < reset_count[RX]; i++) begin
      ta = reset_assert[RX][i];
      tr = reset_release[RX][i];
      if (sop <= tr + SYNC_RELEASE * RX_PERIOD && last >= ta + SYNC_ASSERT * RX_PERIOD)
        return ABSENT;
      if ((last >= ta - FLIGHT_TIME && last < ta + SYNC_ASSERT * RX_PERIOD) ||
          (sop > tr && sop < tr + RX_REARM * RX_PERIOD) ||
          (last > tr && last < tr + RX_SETTLE))
        fate = OPTIONAL;
    end

    // Core reset: the FIFO write side, the queue and the counters restart
    for (int i = 0; i < reset_count[CORE]; i++) begin
      ta = reset_assert[CORE][i];
      tr = reset_release[CORE][i];
      if (last >= ta + SYNC_ASSERT * (core_period + RX_PERIOD) &&
          last + 10.0 * RX_PERIOD <= tr)
        return ABSENT;
      if (last >= ta - 2.5 * FLIGHT_TIME && last < tr + CORE_SETTLE)
        fate = OPTIONAL;
    end
    return fate;
  endfunction

  // --------------------------------------------------------------------------
  // Stamp rules
  // --------------------------------------------------------------------------

  // Receive reset overlapping the window before a time
  function automatic bit recent_rx_reset(real t, real window);
    for (int i = 0; i < reset_count[RX]; i++)
      if (reset_assert[RX][i] <= t && reset_release[RX][i] >= t - window)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit recent_tod_reset(real t, real window);
    for (int i = 0; i < reset_count[TOD]; i++)
      if (reset_assert[TOD][i] <= t && reset_release[TOD][i] >= t - window)
        return 1'b1;
    return 1'b0;
  endfunction

  // The tod reset, passed into rx_clk, certainly holds the rx time invalid
  function automatic bit tod_reset_holds(real t);
    for (int i = 0; i < reset_count[TOD]; i++)
      if (t >= reset_assert[TOD][i] + SYNC_ASSERT * RX_PERIOD + 3.0 * TOD_PERIOD &&
          t <= reset_release[TOD][i] + SYNC_RELEASE * RX_PERIOD)
        return 1'b1;
    return 1'b0;
  endfunction

  // Release of the last tod reset before a time
  function automatic real last_tod_release(real t);
    real latest;
    latest = -1.0e9;
    for (int i = 0; i < reset_count[TOD]; i++)
      if (reset_release[TOD][i] <= t && reset_release[TOD][i] > latest)
        latest = reset_release[TOD][i];
    return latest;
  endfunction

  // Earliest start of packet that may carry valid time after the last tod
  // reset. The first snapshot comes at the fourth tod_clk edge after the
  // synchronized release, at the earliest the sixth edge after the pin rises,
  // and the rx side loads it at the third rx_clk edge after that.
  function automatic real first_valid_after_tod(real t);
    real released;
    real snapshot;
    real rx_first_edge;
    released = last_tod_release(t);
    if (released < tod_first_edge)
      return -1.0e9;
    snapshot = tod_first_edge + ($ceil((released - tod_first_edge) / TOD_PERIOD - 1.0e-6) + 5.0) * TOD_PERIOD;
    rx_first_edge = rx_phase + RX_PERIOD / 2.0;
    return rx_first_edge + ($floor((snapshot - rx_first_edge) / RX_PERIOD + 1.0e-6) + 3.0) * RX_PERIOD;
  endfunction

  // 1 when the bus held one valid epoch, 2 when it held no valid time, over the window
  function automatic int bus_state(real t, output bit [2:0] epoch);
    int  first;
    int  last;
    bit  all_valid;
    bit  none_valid;
    first = hist_at(t - SNAPSHOT_AGE);
    last  = hist_at(t);
    epoch = 0;
    if (first < 0 || last < 0)
      return 0;
    all_valid  = 1'b1;
    none_valid = 1'b1;
    epoch      = hist_epoch[last % HIST_MAX];
    for (int k = first; k <= last; k++) begin
      if (!hist_real[k % HIST_MAX] || !hist_valid[k % HIST_MAX] || hist_epoch[k % HIST_MAX] != epoch)
        all_valid = 1'b0;
      if (hist_valid[k % HIST_MAX] && !in_reset_window(TOD, hist_time[k % HIST_MAX], 0.0, 0.0))
        none_valid = 1'b0;
    end
    if (all_valid && !recent_tod_reset(t, SNAPSHOT_AGE + 3.0 * TOD_PERIOD))
      return 1;
    if (none_valid)
      return 2;
    return 0;
  endfunction

  // Media ticks at a bus time plus an offset in ns
  function automatic logic [31:0] ticks_at(longint unsigned ns, real offset);
    logic [127:0] units;
    longint       extra;
    extra = longint'($floor(offset * 900.0));
    units = {64'd0, ns} * 128'd900 + 128'(extra);
    return 32'(units / 128'd10000000);
  endfunction

  int  stamps_checked;
  int  stamps_valid;
  real stamp_error_low;
  real stamp_error_high;

  task automatic check_stamp(int n, logic [99:0] d);
    real             sop;
    bit [2:0]        epoch;
    bit [2:0]        bus_epoch;
    int              state;
    int              k;
    int              found;
    longint          difference;
    real             elapsed;
    real             error;
    real             slack;
    longint unsigned arrival;
    logic [31:0]     offset;
    logic [31:0]     low;
    logic [31:0]     high;
    logic [31:0]     timestamp;

    sop   = tx_sop[n];
    epoch = d[3:1];
    state = bus_state(sop, bus_epoch);
    stamps_checked++;
    if (state == 1 && !recent_rx_reset(sop, RX_TIME_VALID) && !d[0])
      fail($sformatf("frame %0d: time invalid with valid time on the bus (SOP %0.2f)", n, sop));
    if (state == 1 && d[0] && epoch != bus_epoch && !recent_rx_reset(sop, RX_TIME_VALID))
      fail($sformatf("frame %0d: epoch %0d, bus epoch %0d", n, epoch, bus_epoch));
    if (state == 2 && d[0])
      fail($sformatf("frame %0d: time valid with no valid time on the bus (SOP %0.2f)", n, sop));
    if (tod_reset_holds(sop) && d[0])
      fail($sformatf("frame %0d: time valid during the tod reset (SOP %0.2f)", n, sop));
    if (d[0] && sop < first_valid_after_tod(sop) - 0.01)
      fail($sformatf("frame %0d: time valid %0.2f ns after the tod reset ended, before the first snapshot can load (SOP %0.2f)",
                     n, sop - last_tod_release(sop), sop));
    if (!d[0]) begin
      if (verbose)
        $display("STAMP frame %0d SOP %0.3f invalid", n, sop);
      return;
    end
    stamps_valid++;

    // Latest bus time of this epoch that the snapshot may hold
    found = -1;
    k = hist_at(sop);
    while (k >= 0 && k > hist_count - HIST_MAX && hist_time[k % HIST_MAX] >= sop - SNAPSHOT_AGE - TOD_PERIOD) begin
      if (hist_real[k % HIST_MAX] && hist_valid[k % HIST_MAX] && hist_epoch[k % HIST_MAX] == epoch &&
          !in_reset_window(TOD, hist_time[k % HIST_MAX], 0.0, 0.0)) begin
        found = k;
        break;
      end
      k--;
    end
    if (found < 0 || hist_time[found % HIST_MAX] < last_tod_release(sop) - TOD_PERIOD) begin
      fail($sformatf("frame %0d: valid stamp of epoch %0d, which the bus did not carry since the last tod reset (SOP %0.2f)",
                     n, epoch, sop));
      return;
    end

    // Advances other than 8 ns since the snapshot move the time of day away from the copy
    slack = 0.005;
    for (int j = hist_at(sop - SNAPSHOT_AGE - TOD_PERIOD); j >= 0 && j <= hist_at(sop); j++)
      slack += real'((hist_skew[j % HIST_MAX] < 0) ? -hist_skew[j % HIST_MAX] : hist_skew[j % HIST_MAX]);

    // Arrival: whole ns of a time that leads the bus by LEAD_MIN to LEAD_MAX
    difference = longint'({24'd0, d[75:36]}) - longint'({24'd0, hist_ns[found % HIST_MAX][39:0]});
    if (difference >= (64'sd1 <<< 39))
      difference -= (64'sd1 <<< 40);
    if (difference < -(64'sd1 <<< 39))
      difference += (64'sd1 <<< 40);
    elapsed = sop - hist_time[found % HIST_MAX];
    error   = real'(difference) - elapsed;
    if (verbose)
      $display("STAMP frame %0d SOP %0.3f bus %0.3f error %0.3f", n, sop, hist_time[found % HIST_MAX], error);
    if (error < stamp_error_low)
      stamp_error_low = error;
    if (error > stamp_error_high)
      stamp_error_high = error;
    if (error < LEAD_MIN - 1.0 - slack || error > LEAD_MAX + slack)
      fail($sformatf("frame %0d: arrival %0d leads time_ns by %0.2f ns (SOP %0.2f)",
                     n, d[75:36], error, sop));

    // Offset: media ticks of a time in the same window
    timestamp = frame_timestamp(tx_frame[n]);
    offset    = d[35:4];
    low       = timestamp - ticks_at(hist_ns[found % HIST_MAX], elapsed + LEAD_MIN - slack);
    high      = timestamp - ticks_at(hist_ns[found % HIST_MAX], elapsed + LEAD_MAX + slack);
    if (offset != low && offset != high)
      fail($sformatf("frame %0d: RTP offset %h, expected %h or %h", n, offset, low, high));

    // The ticks and the arrival come from one instant, whose fraction of a ns is unseen
    arrival = hist_ns[found % HIST_MAX] + 64'(difference);
    low     = timestamp - ticks_floor(arrival, 0);
    high    = timestamp - ticks_floor(arrival, 899);
    if (offset != low && offset != high)
      fail($sformatf("frame %0d: RTP offset %h is not of the arrival's instant (%h or %h)", n, offset, low, high));
  endtask

  // --------------------------------------------------------------------------
  // Descriptor matching
  // --------------------------------------------------------------------------

  bit  drops_allowed;
  bit  ready_always;
  int  skipped_good;
  int  packets_seen;
  real worst_latency;

  task automatic check_packets();
    int  n;
    int  f;
    int  fate;
    bit  matched;
    logic [99:0] d;

    n = 0;
    skipped_good = 0;
    packets_seen = 0;
    for (int i = 0; i < tx_count; i++)
      tx_match[i] = -1;
    for (int r = 0; r < rx_count; r++) begin
      d = rx_data[r];
      if (d[99])
        continue;
      packets_seen++;
      matched = 1'b0;
      while (n < tx_count && !matched) begin
        f = tx_frame[n];
        fate = tx_fate[n];
        if (frame_class(f) != GOOD || fate == ABSENT) begin
          n++;
        end else if (d[98:88] == frame_index(f) && d[87:76] == frame_tag(f)) begin
          matched = 1'b1;
        end else if (fate == OPTIONAL || drops_allowed) begin
          if (fate == MANDATORY)
            skipped_good++;
          n++;
        end else begin
          fail($sformatf("frame %0d (kind %0d, SOP %0.2f) has no descriptor; next is index %h tag %h",
                         n, frame_kind(f), tx_sop[n], d[98:88], d[87:76]));
          n++;
        end
      end
      if (!matched) begin
        fail($sformatf("descriptor %0d (index %h tag %h at %0.2f) matches no frame sent",
                       r, d[98:88], d[87:76], rx_time[r]));
        continue;
      end
      if (rx_time[r] <= tx_last[n])
        fail($sformatf("frame %0d: descriptor before its last beat", n));
      if (ready_always && fate == MANDATORY && rx_time[r] - tx_last[n] > worst_latency)
        worst_latency = rx_time[r] - tx_last[n];
      check_stamp(n, d);
      tx_match[n] = r;
      n++;
    end
    while (n < tx_count) begin
      f = tx_frame[n];
      if (frame_class(f) == GOOD && tx_fate[n] == MANDATORY) begin
        if (drops_allowed)
          skipped_good++;
        else
          fail($sformatf("frame %0d (kind %0d, SOP %0.2f) has no descriptor at the end",
                         n, frame_kind(f), tx_sop[n]));
      end
      n++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Held epochs
  // --------------------------------------------------------------------------

  // A stamp's epoch shows on epoch_held within 6.56 ns of the edge that
  // samples the first beat, after the rx register, two synchronizer stages,
  // the output register and the monitor's sample.
  localparam real HELD_RISE    = 7.0;

  // A bus value shows on epoch_held, or the next snapshot has cleared it,
  // within 54.24 ns of its launch. That is 32 ns between snapshots, the tod
  // cycle before the snapshot edge, 7.68 ns to load, the rx register and four
  // core edges.
  localparam real HELD_BUS     = 56.0;

  // A descriptor's epoch clears within 15 ns of its transfer. A frame without
  // a descriptor is written 5.12 ns after its last beat and read within 4 core
  // cycles, and its rx terms clear about 12 ns after the read.
  localparam real HELD_CLEAR   = 15.0;
  localparam real HELD_DRAIN   = 24.0;

  // The time copy stays invalid for up to 62 ns after an rx or tod reset pin
  // rises, and epoch_held restarts 4 core cycles after a core reset pin rises.
  localparam real HELD_SETTLE  = 72.0;
  localparam real HELD_RESTART = 5.0;

  real      held_time    [$];
  bit [6:0] held_bits    [$];
  bit       held_watched [$];
  int       held_copy_checks;
  int       held_descriptors;
  int       held_rises [1:7];
  int       held_falls [1:7];

  // Epoch that the bus carried with valid time over the whole window, or 0
  function automatic bit [2:0] bus_steady(real t);
    int       first;
    int       last;
    bit [2:0] epoch;
    first = hist_at(t - HELD_BUS);
    last  = hist_at(t);
    if (first < 0 || last < 0)
      return 3'd0;
    epoch = hist_epoch[last % HIST_MAX];
    for (int k = first; k <= last; k++)
      if (!hist_real[k % HIST_MAX] || !hist_valid[k % HIST_MAX] || hist_epoch[k % HIST_MAX] != epoch)
        return 3'd0;
    return epoch;
  endfunction

  // Epochs that a stamp taken at a start of packet may carry
  function automatic bit [7:1] stamp_epochs(real sop);
    int       first;
    int       last;
    bit [7:1] epochs;
    epochs = '0;
    first  = hist_at(sop - SNAPSHOT_AGE - TOD_PERIOD);
    last   = hist_at(sop);
    if (last < 0)
      return epochs;
    if (first < 0)
      first = 0;
    for (int k = first; k <= last; k++)
      if (!hist_real[k % HIST_MAX])
        epochs = '1;
      else if (hist_valid[k % HIST_MAX] && hist_epoch[k % HIST_MAX] != 0)
        epochs[hist_epoch[k % HIST_MAX]] = 1'b1;
    return epochs;
  endfunction

  function automatic bit core_restarting(real t);
    return in_reset_window(CORE, t, 0.0, HELD_RESTART);
  endfunction

  // Change log and time copy check
  always @(posedge core_clk) begin
    bit [2:0] steady;
    if (held_time.size() == 0 || epoch_held !== held_bits[$] || monitor_on != held_watched[$]) begin
      held_time.push_back($realtime);
      held_bits.push_back(epoch_held);
      held_watched.push_back(monitor_on);
    end
    if (monitor_on && !core_restarting($realtime) && !recent_rx_reset($realtime, HELD_SETTLE) &&
        !recent_tod_reset($realtime, HELD_SETTLE)) begin
      steady = bus_steady($realtime);
      if (steady != 0) begin
        held_copy_checks++;
        if (!epoch_held[steady - 3'd1])
          fail($sformatf("epoch_held %b lacks epoch %0d, which the bus has carried for %0.0f ns",
                         epoch_held, steady, HELD_BUS));
      end
    end
  end

  // First sample in (from, to] with the bit low outside a core restart, or -1
  function automatic real held_gap(int index, real from, real to);
    int  low;
    int  high;
    int  middle;
    real t;
    real next;
    low  = 0;
    high = held_time.size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (held_time[middle] <= from)
        low = middle;
      else
        high = middle - 1;
    end
    for (int i = low; i < held_time.size() && held_time[i] <= to; i++) begin
      if (!held_watched[i] || held_bits[i][index])
        continue;
      next = (i + 1 < held_time.size()) ? held_time[i + 1] : $realtime + core_period;
      t    = held_time[i];
      if (t <= from)
        t += ($floor((from - t) / core_period + 1.0e-6) + 1.0) * core_period;
      while (t < next - 0.001 && t <= to + 0.001) begin
        if (!core_restarting(t))
          return t;
        t += core_period;
      end
    end
    return -1.0;
  endfunction

  task automatic check_held();
    real      later [0:TX_MAX-1];
    real      limit;
    real      gap;
    real      start_time;
    real      end_time;
    real      last_sample;
    bit [7:1] epochs;
    int       r;
    int       j;
    int       kb;
    int       kf;
    bit       take_bus;
    bit       missing;
    string    summary;
    logic [99:0] d;
    real      bus_start    [$];
    real      bus_end      [$];
    real      frame_start  [$];
    real      frame_end    [$];
    real      merged_start [$];
    real      merged_end   [$];

    held_descriptors = 0;
    if (held_time.size() == 0) begin
      fail("epoch_held was never sampled");
      return;
    end
    if (hist_count > HIST_MAX)
      fail("time bus history full");

    // Timed descriptors, first beat to transfer
    for (int n = 0; n < tx_count; n++) begin
      r = tx_match[n];
      if (r < 0)
        continue;
      d = rx_data[r];
      if (!d[0] || d[3:1] == 3'd0)
        continue;
      held_descriptors++;
      gap = held_gap(int'(d[3:1]) - 1, tx_sop[n] + HELD_RISE, rx_time[r] + core_period);
      if (gap >= 0.0)
        fail($sformatf("frame %0d: epoch_held lacks epoch %0d at %0.2f ns, between its first beat at %0.2f and its transfer at %0.2f",
                       n, d[3:1], gap, tx_sop[n], rx_time[r]));
    end

    // Latest end of unmatched good frames
    limit = 1.0e18;
    for (int n = tx_count - 1; n >= 0; n--) begin
      later[n] = limit;
      for (int i = 0; i < reset_count[CORE]; i++)
        if (reset_assert[CORE][i] >= tx_last[n] && reset_assert[CORE][i] + HELD_CLEAR < later[n])
          later[n] = reset_assert[CORE][i] + HELD_CLEAR;
      if (tx_match[n] >= 0)
        limit = rx_time[tx_match[n]] + HELD_CLEAR;
    end

    // No epoch beyond the bus and the port
    for (int v = 1; v < 8; v++) begin
      bus_start.delete();
      bus_end.delete();
      frame_start.delete();
      frame_end.delete();
      merged_start.delete();
      merged_end.delete();

      for (int k = 0; k < hist_count && k < HIST_MAX; k++)
        if (!hist_real[k] || (hist_valid[k] && hist_epoch[k] == v)) begin
          if (bus_end.size() > 0 && hist_time[k] <= bus_end[$])
            bus_end[$] = hist_time[k] + HELD_BUS;
          else begin
            bus_start.push_back(hist_time[k]);
            bus_end.push_back(hist_time[k] + HELD_BUS);
          end
        end

      for (int n = 0; n < tx_count; n++) begin
        r = tx_match[n];
        if (r >= 0) begin
          if (!rx_data[r][0] || rx_data[r][3:1] != v)
            continue;
          end_time = rx_time[r] + HELD_CLEAR;
        end else begin
          epochs = stamp_epochs(tx_sop[n]);
          if (!epochs[v])
            continue;
          end_time = tx_last[n] + HELD_DRAIN;
          if (frame_class(tx_frame[n]) == GOOD && tx_fate[n] != ABSENT && later[n] > end_time)
            end_time = later[n];
        end
        if (frame_end.size() > 0 && tx_sop[n] <= frame_end[$]) begin
          if (end_time > frame_end[$])
            frame_end[$] = end_time;
        end else begin
          frame_start.push_back(tx_sop[n]);
          frame_end.push_back(end_time);
        end
      end

      kb = 0;
      kf = 0;
      while (kb < bus_start.size() || kf < frame_start.size()) begin
        take_bus = kf >= frame_start.size() || (kb < bus_start.size() && bus_start[kb] <= frame_start[kf]);
        start_time = take_bus ? bus_start[kb] : frame_start[kf];
        end_time   = take_bus ? bus_end[kb] : frame_end[kf];
        if (take_bus)
          kb++;
        else
          kf++;
        if (merged_end.size() > 0 && start_time <= merged_end[$]) begin
          if (end_time > merged_end[$])
            merged_end[$] = end_time;
        end else begin
          merged_start.push_back(start_time);
          merged_end.push_back(end_time);
        end
      end

      j = 0;
      for (int i = 0; i < held_time.size(); i++) begin
        if (i > 0 && held_watched[i] && held_watched[i - 1]) begin
          if (!held_bits[i - 1][v - 1] && held_bits[i][v - 1])
            held_rises[v]++;
          if (held_bits[i - 1][v - 1] && !held_bits[i][v - 1])
            held_falls[v]++;
        end
        if (!held_watched[i] || !held_bits[i][v - 1])
          continue;
        last_sample = (i + 1 < held_time.size()) ? held_time[i + 1] - core_period : $realtime;
        while (j < merged_end.size() && merged_end[j] < held_time[i])
          j++;
        if (j >= merged_start.size() || merged_start[j] > held_time[i] + 0.001)
          fail($sformatf("epoch_held holds epoch %0d at %0.2f ns, which neither the bus nor a frame in the port carries",
                         v, held_time[i]));
        else if (merged_end[j] < last_sample - 0.001)
          fail($sformatf("epoch_held holds epoch %0d until %0.2f ns, but neither the bus nor a frame in the port carries it after %0.2f ns",
                         v, last_sample, merged_end[j]));
      end
    end

    // Rises and falls of every bit
    missing = 1'b0;
    summary = "";
    for (int v = 1; v < 8; v++) begin
      summary = {summary, $sformatf(" %0d/%0d", held_rises[v], held_falls[v])};
      if (held_rises[v] == 0 || held_falls[v] == 0)
        missing = 1'b1;
    end
    if (missing && (test_name == "tod_reset" || test_name == "time_copy"))
      fail($sformatf("epoch_held: some bit never rose or never fell (rises/falls per epoch%s)", summary));
    if (stamps_valid > 0 && held_descriptors == 0)
      fail("no timed descriptor was checked against epoch_held");
    if (held_copy_checks == 0)
      fail("no cycle checked epoch_held against the time copy");
    $display("RESULT held: %0d descriptors, %0d time copy cycles, rises/falls per epoch%s",
             held_descriptors, held_copy_checks, summary);
  endtask

  // --------------------------------------------------------------------------
  // Counter reports
  // --------------------------------------------------------------------------

  int  exact_mark;
  logic [99:0] exact_report;
  int  reports_seen;
  longint report_total [0:4];

  // Frames counted between two boundaries, as a low and a high bound per field
  task automatic count_bounds(real from_low, real from_high, real end_time,
                              output int low [0:4], output int high [0:4]);
    int  f;
    int  field;
    real last;
    for (int i = 0; i < 5; i++) begin
      low[i]  = 0;
      high[i] = 0;
    end
    for (int n = 0; n < tx_count; n++) begin
      f = tx_frame[n];
      last = tx_last[n];
      if (tx_fate[n] == ABSENT)
        continue;
      field = (frame_class(f) == GOOD) ? 0 : (frame_class(f) == ERROR) ? 1 : 2;
      if (last >= from_high && last + COUNT_LATENCY < end_time && tx_fate[n] == MANDATORY) begin
        low[field]++;
        if (field == 0 && frame_marker(f))
          low[4]++;
      end
      if (last + COUNT_LATENCY > from_low && last < end_time + 3.0 * core_period) begin
        high[field]++;
        if (field == 0 && frame_marker(f))
          high[4]++;
        if (field == 0)
          high[3]++;
      end
    end
    if (!drops_allowed)
      high[3] = 0;
  endtask

  // Boundary before a mark: the previous mark taken or a core reset after it
  task automatic boundary_before(real previous_mark, real end_time, output real low, output real high);
    low  = previous_mark;
    high = previous_mark + 3.0 * core_period;
    for (int i = 0; i < reset_count[CORE]; i++)
      if (reset_assert[CORE][i] > previous_mark && reset_assert[CORE][i] < end_time) begin
        low  = reset_assert[CORE][i];
        high = reset_release[CORE][i] + CORE_SETTLE;
      end
  endtask

  function automatic bit report_fits(logic [99:0] d, int low [0:4], int high [0:4]);
    int value;
    for (int i = 0; i < 5; i++) begin
      value = int'(d[79 - 16 * i -: 16]);
      if (value < low[i] || value > high[i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_reports();
    int  m;
    int  last_taken;
    int  chosen;
    real previous;
    real from_low;
    real from_high;
    int  low  [0:4];
    int  high [0:4];
    logic [99:0] d;

    m = 0;
    previous = 0.0;
    reports_seen = 0;
    for (int i = 0; i < 5; i++)
      report_total[i] = 0;
    for (int r = 0; r < rx_count; r++) begin
      d = rx_data[r];
      if (!d[99])
        continue;
      reports_seen++;
      if (d[98:80] != 0)
        fail($sformatf("report %0d: bits 98:80 are %h", r, d[98:80]));
      for (int i = 0; i < 5; i++)
        report_total[i] += longint'(d[79 - 16 * i -: 16]);

      if (verbose)
        $display("REPORT %0d at %0.2f {%0d %0d %0d %0d %0d}, next mark %0d at %0.2f kind %0d", r, rx_time[r],
                 d[79:64], d[63:48], d[47:32], d[31:16], d[15:0], m,
                 (m < mark_count) ? mark_time[m] : 0.0, (m < mark_count) ? mark_kind[m] : -1);

      // The earliest mark that this report can close
      chosen = -1;
      for (int b = m; b < mark_count && chosen < 0; b++) begin
        if (mark_kind[b] == 2)
          continue;
        if (mark_time[b] >= rx_time[r])
          break;
        // A mark that may be ignored has its report soon, before the next mark
        if (mark_kind[b] == 1 && (rx_time[r] > mark_time[b] + 50.0 ||
                                  (b + 1 < mark_count && mark_time[b + 1] < rx_time[r])))
          continue;
        boundary_before(previous, mark_time[b], from_low, from_high);
        count_bounds(from_low, from_high, mark_time[b], low, high);
        if (report_fits(d, low, high))
          chosen = b;
        else if (mark_kind[b] == 0 && !merge_allowed)
          break;
      end
      if (chosen < 0 && m < mark_count && mark_frame[m] >= 0) begin
        fail($sformatf("frame %0d of kind %0d alone gave {good %0d error %0d non_rtp %0d markers %0d}, the model's class is %0d",
                       mark_frame[m], frame_kind(mark_frame[m]), d[79:64], d[63:48], d[47:32], d[15:0],
                       frame_class(mark_frame[m])));
        previous = mark_time[m];
        m++;
        continue;
      end
      if (chosen < 0) begin
        boundary_before(previous, (m < mark_count) ? mark_time[m] : $realtime, from_low, from_high);
        count_bounds(from_low, from_high, (m < mark_count) ? mark_time[m] : $realtime, low, high);
        fail($sformatf("report %0d at %0.2f {good %0d error %0d non_rtp %0d dropped %0d markers %0d} fits no mark; next mark %0d expects good %0d..%0d error %0d..%0d non_rtp %0d..%0d markers %0d..%0d",
                       r, rx_time[r], d[79:64], d[63:48], d[47:32], d[31:16], d[15:0], m,
                       low[0], high[0], low[1], high[1], low[2], high[2], low[4], high[4]));
        // Take the report as the next mark's, so one miss is reported once
        while (m < mark_count && mark_kind[m] == 2)
          m++;
        if (m < mark_count && mark_time[m] < rx_time[r]) begin
          previous = mark_time[m];
          m++;
        end
        continue;
      end
      for (int b = m; b < chosen; b++)
        if (mark_kind[b] == 0 && !merge_allowed)
          fail($sformatf("mark %0d at %0.2f gave no report", b, mark_time[b]));
      if (chosen == exact_mark && d !== exact_report)
        fail($sformatf("report %h, the model expects %h", d, exact_report));
      previous = mark_time[chosen];
      m = chosen + 1;
    end
    while (m < mark_count) begin
      if (mark_kind[m] == 0)
        fail($sformatf("mark %0d at %0.2f gave no report", m, mark_time[m]));
      m++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Counter saturation
  // --------------------------------------------------------------------------

  localparam int  SATURATION_EVENTS = 65536;

  bit saturate_counts = 1'b0;

  // Shortest frame of the mixed group with a class and marker
  function automatic int short_frame(int wanted, bit marker);
    int best;
    best = -1;
    for (int n = 0; n < group_count[0]; n++) begin
      int f;
      f = group_first[0] + n;
      if (frame_class(f) == wanted && frame_marker(f) == marker && frame_beats(f) >= 7 &&
          (best < 0 || frame_beats(f) < frame_beats(best)))
        best = f;
    end
    return best;
  endfunction

  // One frame at line rate, kept out of the frame log
  task automatic send_unlogged(int f);
    int first;
    first = frame_first(f);
    for (int b = 0; b < frame_beats(f) + 2; b++) begin
      @(negedge rx_clk);
      rx_tvalid = b < frame_beats(f);
      {rx_tuser, rx_tlast, rx_tkeep, rx_tdata} = rx_tvalid ? beat_mem[first + b] : '0;
      @(posedge rx_clk);
    end
  endtask

  // Every counter is driven past 65,535 in one interval with desc_ready low,
  // so the report is still pending at the next mark and the next counts are
  // added to it. Both sums must stop at 65,535. For the 4.7 ms of frames the
  // core clock follows rx_clk and tod_clk stops, to halve the simulator's
  // time steps. Neither changes a count.
  task automatic run_counter_saturation();
    real         run_period;
    int          good_frame;
    int          error_frame;
    int          other_frame;
    int          first_record;
    int          packets;
    int          reports;
    logic [99:0] d;

    good_frame  = short_frame(GOOD, 1'b1);
    error_frame = short_frame(ERROR, 1'b0);
    other_frame = short_frame(NON_RTP, 1'b0);
    if (good_frame < 0 || error_frame < 0 || other_frame < 0) begin
      fail("saturation: the mixed group lacks a frame of some class");
      return;
    end

    first_record = rx_count;
    run_period   = core_period;
    ready_mode   = 2;
    core_period  = RX_PERIOD;
    core_on_rx   = 1'b1;
    tod_stopped  = 1'b1;
    repeat (SATURATION_EVENTS + 32)
      send_unlogged(good_frame);
    repeat (SATURATION_EVENTS) begin
      send_unlogged(error_frame);
      send_unlogged(other_frame);
    end
    rx_idle(40);
    issue_mark(0);

    send_unlogged(good_frame);
    send_unlogged(error_frame);
    send_unlogged(other_frame);
    rx_idle(40);
    issue_mark(0);
    rx_idle(8);
    core_on_rx  = 1'b0;
    core_period = run_period;
    tod_stopped = 1'b0;
    ready_mode  = 0;
    rx_idle(200);

    // The descriptors that the queue held, and one report of every count at 65,535
    packets = 0;
    reports = 0;
    for (int r = first_record; r < rx_count; r++) begin
      d = rx_data[r];
      if (d[99]) begin
        reports++;
        if (d !== {1'b1, 19'd0, {80{1'b1}}})
          fail($sformatf("saturation: report {good %0d error %0d non_rtp %0d dropped %0d markers %0d}, every count should stop at 65535",
                         d[79:64], d[63:48], d[47:32], d[31:16], d[15:0]));
      end else begin
        packets++;
        if (d[98:88] != frame_index(good_frame) || d[87:76] != frame_tag(good_frame))
          fail($sformatf("saturation: descriptor index %h tag %h is not of the frame sent", d[98:88], d[87:76]));
      end
    end
    if (reports != 1)
      fail($sformatf("saturation: %0d reports for two marks with the first one pending, expected one", reports));
    if (packets < 5 || packets > 17)
      fail($sformatf("saturation: %0d descriptors left the queue, expected the queue's depth and one", packets));
    $display("RESULT saturation: %0d frames, %0d descriptors, %0d report", 3 * SATURATION_EVENTS + 35,
             packets, reports);
  endtask

  // --------------------------------------------------------------------------
  // Run frame
  // --------------------------------------------------------------------------

  task automatic init_bench();
    string case_folder;
    for (int i = 0; i < 8192; i++)
      beat_mem[i] = '0;
    for (int i = 0; i < 1024; i++)
      frame_mem[i] = '0;
    for (int i = 0; i < 16; i++)
      group_mem[i] = '1;
    for (int i = 0; i < 256; i++)
      time_mem[i] = '1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/port";
    $readmemh({case_folder, "/port_beats.hex"}, beat_mem);
    $readmemh({case_folder, "/port_frames.hex"}, frame_mem);
    $readmemh({case_folder, "/port_groups.hex"}, group_mem);
    $readmemh({case_folder, "/port_time.hex"}, time_mem);
    group_total = 0;
    for (int g = 0; g < 16; g++) begin
      if (&group_mem[g])
        break;
      group_first[g]    = int'(group_mem[g][143:128]);
      group_count[g]    = int'(group_mem[g][127:112]);
      group_position[g] = 0;
      group_total++;
    end
    if (group_total < 3 || group_count[0] == 0)
      fail("test cases missing: run model/gen_port_cases.py");

    // Tick arithmetic of the bench against the model's vectors
    for (int i = 0; i < 256; i++) begin
      if (&time_mem[i])
        break;
      if (time_mem[i][31:24] == 0) begin
        if (ticks_floor(time_mem[i][127:64], 0) != time_mem[i][63:32] ||
            residue_of(time_mem[i][127:64]) != time_mem[i][23:0])
          fail($sformatf("tick vector %0d differs from the bench", i));
      end else if (ticks_floor(time_mem[i][127:64], 0) != time_mem[i][63:32] &&
                   ticks_floor(time_mem[i][127:64], 899) != time_mem[i][63:32]) begin
        fail($sformatf("time copy vector %0d differs from the bench", i));
      end
    end
  endtask

  // All three resets from the start of the run
  task automatic power_on();
    rx_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    tod_rst_n  = 1'b0;
    for (int d = 0; d < 3; d++) begin
      reset_count[d] = 1;
      reset_assert[d][0]  = 0.0;
      reset_release[d][0] = 80.0 + real'($urandom % 4000) / 100.0;
    end
    fork
      begin #(reset_release[RX][0]);   rx_rst_n   = 1'b1; end
      begin #(reset_release[CORE][0]); core_rst_n = 1'b1; end
      begin #(reset_release[TOD][0]);  tod_rst_n  = 1'b1; end
    join_none
    #(20.0);
    monitor_on = 1'b1;
    @(posedge rx_clk);
    rx_idle_until(200.0);
  endtask

  // Quiet link, a last mark, and every check
  task automatic finish_run();
    real quiet;
    rx_idle(10);
    ready_mode = 0;
    quiet = $realtime + 400.0;
    rx_idle_until(quiet);
    issue_mark(0);
    rx_idle_until($realtime + 200.0);

    for (int n = 0; n < tx_count; n++)
      tx_fate[n] = fate_of(n);
    check_packets();
    check_reports();
    check_held();
    if (drops_allowed && report_total[3] != longint'(skipped_good))
      fail($sformatf("reports count %0d drops, %0d descriptors are missing", report_total[3], skipped_good));
    if (tx_count >= TX_MAX || rx_count >= RX_MAX || mark_count >= MARK_MAX)
      fail("bench log full");
    if (saturate_counts && errors == 0)
      run_counter_saturation();
    $display("RESULT %s seed %0d: %0d frames, %0d descriptors, %0d reports, %0d marks, resets rx %0d core %0d tod %0d",
             test_name, seed, tx_count, packets_seen, reports_seen, mark_count,
             reset_count[RX] - 1, reset_count[CORE] - 1, reset_count[TOD] - 1);
    $display("RESULT stamps %0d checked, %0d valid, error %0.2f to %0.2f ns; drops %0d; worst latency %0.2f ns",
             stamps_checked, stamps_valid, stamp_error_low, stamp_error_high, report_total[3], worst_latency);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Every frame alone in an interval, every frame kind with the report the
  // model expects, then again under backpressure
  task automatic run_mixed();
    for (int n = 0; n < group_count[0]; n++) begin
      send_group(0, 1, 0);
      rx_idle(20 + int'($urandom % 8));
      issue_mark(0);
      mark_frame[mark_count - 1] = tx_frame[tx_count - 1];
    end
    send_group(0, group_count[0], 5);
    rx_idle_until($realtime + 400.0);
    exact_mark   = mark_count;
    exact_report = group_mem[0][99:0];
    issue_mark(0);
    rx_idle(40);
    ready_mode    = 1;
    ready_percent = 60;
    for (int i = 0; i < 3; i++) begin
      mark_later(real'($urandom % 3000), 0);
      send_group(0, group_count[0] / 3, 3);
    end
    send_group(2, 64, 0);
  endtask

  // Minimum frames at line rate with desc_ready high
  task automatic run_workload();
    ready_always = 1'b1;
    for (int i = 0; i < 12; i++) begin
      mark_later(800.0 + real'($urandom % 800), 0);
      send_group(1, 64, 0);
    end
  endtask

  // Minimum frames at line rate with desc_ready released at random
  task automatic run_backpressure();
    ready_mode = 1;
    for (int i = 0; i < 20; i++) begin
      ready_percent = 5 + int'($urandom % 95);
      mark_later(real'($urandom % 900), 0);
      send_group(1 + i % 2, 40, 0);
    end
  endtask

  // desc_ready held low long enough to drop descriptors
  task automatic run_stall();
    drops_allowed   = 1'b1;
    merge_allowed   = 1'b1;
    saturate_counts = 1'b1;
    watchdog_ns     = 6000000.0;
    for (int i = 0; i < 12; i++) begin
      ready_mode = 2;
      mark_later(100.0 + real'($urandom % 200), 0);
      if (i % 2 == 1)
        mark_later(400.0 + real'($urandom % 100), 0);
      send_group(2, 20 + int'($urandom % 20), 0);
      ready_mode = (i % 3 == 2) ? 1 : 0;
      ready_percent = 30;
      send_group(1, 10, 0);
    end
  endtask

  // Receive reset alone in mid-traffic
  task automatic run_rx_reset();
    real length;
    real release_time;
    for (int i = 0; i < 40; i++) begin
      length = (i % 2 == 0) ? RESET_MIN : RESET_MIN + real'($urandom % 20000) / 100.0;
      reset_pulse(RX, real'($urandom % 4000) / 100.0 + 5.0, length);
      release_time = reset_release[RX][reset_count[RX] - 1];
      send_group((i % 3 == 0) ? 0 : 2, 2, 3);
      send_until(2, release_time, 0);
      if (i % 4 == 0)
        // A start of packet in the first cycle after the reset
        send_group(2, 1, 0);
      else
        rx_idle(int'($urandom % 8));
      send_group(2, 4 + int'($urandom % 6), 0);
      if (i % 8 == 7) begin
        rx_idle(20);
        issue_mark(0);
      end
      send_group(0, 2, 4);
    end
  endtask

  // Time-of-day reset alone in mid-traffic
  task automatic run_tod_reset();
    real length;
    for (int i = 0; i < 30; i++) begin
      tod_variant     = i % 3;
      rederive_cycles = 1 + int'($urandom % 30);
      length = (i % 2 == 0) ? RESET_MIN : RESET_MIN + real'($urandom % 30000) / 100.0;
      reset_pulse(TOD, real'($urandom % 5000) / 100.0, length);
      send_group(1, 8 + int'(length / 27.0), (i % 4 == 0) ? 6 : 0);
      send_group(2, 14, 0);
      if (i % 4 == 1)
        issue_mark(0);
    end
    tod_variant = 0;
  endtask

  // Core reset alone in mid-traffic, with marks at its edges
  task automatic run_core_reset();
    real length;
    real release_time;
    ready_mode    = 1;
    ready_percent = 85;
    for (int i = 0; i < 30; i++) begin
      length = (i % 2 == 0) ? RESET_MIN : RESET_MIN + real'($urandom % 20000) / 100.0;
      reset_pulse(CORE, real'($urandom % 4000) / 100.0 + 10.0, length);
      release_time = reset_release[CORE][reset_count[CORE] - 1];
      mark_later(release_time - $realtime - length / 2.0, 2);
      fork
        begin
          // A mark in the first cycle after the reset
          #(release_time - $realtime + 0.01);
          mark_now(1);
        end
      join_none
      send_group(2, int'(length / 26.0) + 6, 0);
      rx_idle(60);
      issue_mark(0);
      send_group(1 + i % 2, 4, 2);
    end
  endtask

  // Resets at minimum length from a random start state, together and in random sets
  task automatic run_reset_all();
    real start;
    real offset;
    int  set;

    // Random start state
    bus_junk     = 1'b1;
    mark_garbage = 1'b1;
    monitor_on   = 1'b0;
    ready_mode   = 1;
    ready_percent = 50;
    rx_garbage(100 + int'($urandom % 100));
    start = $realtime + 3.0;
    for (int d = 0; d < 3; d++)
      reset_pulse(d, 3.0, RESET_MIN);
    rx_garbage(4);
    bus_junk     = 1'b0;
    mark_garbage = 1'b0;
    #(2.0 * core_period);
    interval_mark = 1'b0;
    #(SYNC_ASSERT * RX_PERIOD);
    monitor_on = 1'b1;
    ready_mode = 0;
    rx_idle_until(start + RESET_MIN + 2.0 * RX_PERIOD);
    send_group(2, 12, 0);

    // Minimum-length resets, alone and together, at random phases
    for (int i = 0; i < 40; i++) begin
      set = 1 + int'($urandom % 7);
      for (int d = 0; d < 3; d++)
        if (set[d]) begin
          offset = (i % 2 == 0) ? 0.0 : real'($urandom % 2500) / 100.0;
          reset_pulse(d, 20.0 + offset, RESET_MIN);
        end
      send_group(2, 7, 0);
      if (i % 3 == 0)
        issue_mark(0);
      rx_idle(int'($urandom % 5));
      send_group(2, 4, 0);
      rx_idle(40);
      issue_mark(0);
      send_group(2, 2, 0);
    end
  endtask

  // Minimum-length resets whose edges sweep the FIFO transfer of a frame
  task automatic run_reset_sweep();
    real offset;
    real delay;
    int  domain;
    for (int step = 0; step < 128; step++) begin
      domain = step % 4;
      offset = real'(step / 4) * 0.75 - 3.0 + real'($urandom % 75) / 100.0;
      send_group(2, 3, 0);

      // Reset edges at an offset from the next frame's last beat
      delay = real'(frame_beats(group_first[2] + group_position[2])) * RX_PERIOD + offset;
      if (domain == 3)
        for (int d = 0; d < 3; d++)
          reset_pulse(d, delay, RESET_MIN);
      else
        reset_pulse(domain, delay, RESET_MIN);
      send_group(2, 6, 0);
      if (step % 8 == 7) begin
        rx_idle(60);
        issue_mark(0);
      end
    end
  endtask

  // Time steps, invalid time and receive resets against the stamp rules
  task automatic run_time_copy();
    real release_time;
    ready_always = 1'b1;
    for (int i = 0; i < 40; i++) begin
      rederive_cycles = 1 + int'($urandom % 20);
      if (i % 2 == 1)
        ptp_step = step_to_tick_edge(real'(rederive_cycles * 8 + 40 + int'($urandom % 400)));
      else
        case ((i / 2) % 7)
          0: ptp_step = 64'sd1000000 + longint'($urandom);
          1: ptp_step = -64'sd50000 - longint'($urandom % 100000);
          2: ptp_step = 16;
          3: ptp_step = 1;
          4: ptp_step = -1;
          5: ptp_step = 7;
          default: ptp_step = -9;
        endcase
      send_group(1, 30, (i % 4 == 0) ? 0 : 8);
      if (i % 3 == 1) begin
        reset_pulse(RX, 2.0, RESET_MIN);
        release_time = reset_release[RX][reset_count[RX] - 1];
        rx_idle_until(release_time);
        rx_idle(2 + int'($urandom % 4));
        send_group(1, 20, 0);
      end
    end

    // Tick carries of the port's time aimed at a start of packet
    for (int i = 0; i < 60; i++) begin
      rederive_cycles = 1;
      ptp_step = step_to_carry(120, 16.18 + real'($urandom % 142) / 100.0);
      rx_idle(119);
      send_group(1, 3, 0);
    end
  endtask

  // Step that puts a tick boundary a given lead ahead of the time of day at
  // the rx edge some cycles from now, which must be an rx edge
  function automatic longint step_to_carry(int cycles, real lead);
    int           last;
    real          ahead;
    logic [127:0] units;
    logic [127:0] boundary;
    last     = hist_count - 1;
    ahead    = $realtime + real'(cycles) * RX_PERIOD - hist_time[last % HIST_MAX];
    units    = {64'd0, hist_ns[last % HIST_MAX]} * 128'd900;
    boundary = ((units / 128'd10000000) + 128'd2) * 128'd10000000;
    return longint'($floor(real'(boundary - units) / 900.0 - ahead - lead + 0.5));
  endfunction

  // Step that brings the time of day to a tick boundary a given time from now
  function automatic longint step_to_tick_edge(real lead);
    logic [127:0] units;
    logic [127:0] boundary;
    units    = {64'd0, ptp_ns} * 128'd900;
    boundary = ((units / 128'd10000000) + 128'd3) * 128'd10000000;
    boundary = (boundary + 128'd899) / 128'd900;
    return longint'(boundary[63:0] - ptp_ns) - longint'(lead);
  endfunction

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("RUN %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    errors          = 0;
    tx_count        = 0;
    rx_count        = 0;
    mark_count      = 0;
    core_cycles     = 0;
    monitor_on      = 1'b0;
    ready_mode      = 0;
    ready_percent   = 100;
    drops_allowed   = 1'b0;
    merge_allowed   = 1'b0;
    ready_always    = 1'b0;
    exact_mark      = -1;
    exact_report    = '0;
    stamps_checked  = 0;
    stamps_valid    = 0;
    stamp_error_low  = 1.0e9;
    stamp_error_high = -1.0e9;
    worst_latency   = 0.0;
    held_copy_checks = 0;
    held_descriptors = 0;
    for (int v = 1; v < 8; v++) begin
      held_rises[v] = 0;
      held_falls[v] = 0;
    end
    mark_garbage    = 1'b0;
    bus_junk        = 1'b0;
    tod_variant     = 0;
    rederive_cycles = 6;
    ptp_step        = 0;
    ptp_ns          = {16'h0000, 8'h01, 8'($urandom), 32'($urandom)};
    rx_phase        = real'($urandom % 2560) / 1000.0;
    tod_phase       = real'($urandom % 8000) / 1000.0;
    core_phase      = real'($urandom % 1000) / 1000.0 * core_period;
    tod_first_edge  = 1.0e9;
    clocks_go       = 1'b1;
    scan_en         = 1'b0;
    scan_in         = 4'd0;
    rx_tvalid       = 1'b0;
    rx_tdata        = '0;
    rx_tkeep        = '0;
    rx_tlast        = 1'b0;
    rx_tuser        = 1'b0;
    last_valid      = 1'b0;
    last_ready      = 1'b0;
    last_data       = '0;
    for (int d = 0; d < 3; d++)
      reset_count[d] = 0;

    // Time near the 40-bit arrival wrap and the 32-bit tick wrap in some runs
    if (seed % 3 == 1)
      ptp_ns = 64'h0000_00FF_FFFF_0000 + 64'($urandom % 1000);
    if (seed % 3 == 2)
      ptp_ns = 64'd47721858844444 - 64'd20000;

    init_bench();
    power_on();

    case (test_name)
      "mixed":        run_mixed();
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "stall":        run_stall();
      "rx_reset":     run_rx_reset();
      "tod_reset":    run_tod_reset();
      "core_reset":   run_core_reset();
      "reset_all":    run_reset_all();
      "reset_sweep":  run_reset_sweep();
      "time_copy":    run_time_copy();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    $display("ERROR watchdog: the run did not end");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
