# ----------------------------------------------------------------------------
# wta_port.toml  Sign-off configuration of the port partition
# ----------------------------------------------------------------------------
include = "signoff/wta_port.limits.toml"
design = "designs/wta_port.json"

[files]
synth = "build/wta_port/1_synth.v"
odb   = "build/wta_port/6_final.odb"
gds   = "build/wta_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wta_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wta_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# MAC stream
[[timing.port]]
name     = "rx_t*"
modes    = ["func", "shift"]
input_ns = [0.0, 1.25]

# Time bus
[[timing.port]]
name     = "time_*"
modes    = ["func", "shift"]
input_ns = [0.0, 2.00]

# Interval mark
[[timing.port]]
name     = "interval_mark"
modes    = ["func", "shift"]
input_ns = [0.0, 0.60]

# Descriptor link
[[timing.port]]
name     = "desc_ready"
modes    = ["func", "shift"]
input_ns = [0.0, 0.30]

[[timing.port]]
name      = "desc_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]

# Epochs held
[[timing.port]]
name      = "epoch_held*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.50]

# Scan chains
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Drivers and loads of every pin, clocks and resets too
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Names follow the synthesized netlist, which names each register after
# its output net

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n", "tod_rst_n"]
modes  = ["func"]
reason = "raw reset pins, each taken by a two-stage wta_sync in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_async_fifo.u_read_reset_sync.d", "u_async_fifo.u_write_reset_sync.d", "u_time_copy.u_tod_reset_sync.d"]
modes  = ["func"]
reason = "the synchronized core, rx and tod resets, each taken again by a wta_sync on the far side of the FIFO or the time copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_async_fifo.u_write_pointer_sync.d", "u_time_copy.u_toggle_sync.d"]
reason = "the FIFO write pointer in Gray code, and the time copy's snapshot toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_async_fifo.read_gray_q", "u_async_fifo.read_count[2]", "rx_held"]
reason = "the FIFO read pointer in Gray code back into rx (its top bit is the binary count's, which synthesis keeps as one register), and the rx side's held epochs into core, each bit a level of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_async_fifo.slot*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_time_copy.snapshot_*"]
reason = "the time snapshot, loaded only when the synchronized toggle changes, and held for 32 ns after that"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after synthesis, so the RTL leaves scan_in unread and scan_out tied low"

# Lockup latches that the flow puts where a chain passes from one clock
# tree to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, transparent while the launching tree's clock is low, so the next tree captures half a cycle later in shift"

# Time bus bits above the 40-bit arrival
[[allow]]
what   = "unread_input"
names  = ["time_ns[40]", "time_ns[41]", "time_ns[42]", "time_ns[43]", "time_ns[44]", "time_ns[45]", "time_ns[46]", "time_ns[47]", "time_ns[48]", "time_ns[49]", "time_ns[50]", "time_ns[51]", "time_ns[52]", "time_ns[53]", "time_ns[54]", "time_ns[55]", "time_ns[56]", "time_ns[57]", "time_ns[58]", "time_ns[59]", "time_ns[60]", "time_ns[61]", "time_ns[62]", "time_ns[63]"]
reason = "arrivals are the low 40 bits of the nanosecond time (a wrap every 1,099 s), so the partition never reads the time bus above bit 39; the pins stay for a full 64-bit bus at integration"

# Residue bits below the tick arithmetic's resolution
[[allow]]
what   = "unread_input"
names  = ["time_residue[0]", "time_residue[1]", "time_residue[2]", "time_residue[3]", "time_residue[4]", "time_residue[5]", "time_residue[6]"]
reason = "the rx cycle (2,304), the load compensation (27,648) and the tick (10,000,000) are all multiples of 128 units of 1/900 ns, so the residue's low 7 bits never reach a carry or the tick count, and synthesis drops them"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "wta_async_fifo"
text   = ["end else if (write_valid) begin", "if (slot_write[0])", "if (slot_write[1])", "if (slot_write[2])", "if (slot_write[3])", "end else if (not_empty | out_valid) begin", "if (not_empty)"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_desc_queue"
text   = ["if (good)", "if (side1_valid)", "end else if (push | pop) begin", "if (entry_write[slot])", "else if (frame_valid | drop)", "if (mark)", "end else if (out_load) begin", "else if (send_report)"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_flow_hash"
text   = ["if (in_valid) begin", "if (stage1_valid)"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_header_parser"
text   = ["end else if (frame_end | frame_done) begin", "else if (at_sop | frame_done)"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_rx_ingress"
text   = ["end else if (control_enable) begin"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_time_copy"
text   = ["end else if (snapshot_load) begin", "end else if (load) begin", "end else if (time_enable) begin"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"
