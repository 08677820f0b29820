# ----------------------------------------------------------------------------
# wta_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/wta_top.limits.toml", "signoff/wta_top.bumps.toml"]
design = "designs/wta_top.json"

# The top holds about 95,000 cells and eight partition layouts, so every
# tool gets three times its usual time
patience = 3

# Folder of the partition's Liberty views, which its own flow writes
[vars]
partition_views = "build/wta_port"

[files]
synth = "build/wta_top/1_synth.v"
odb   = "build/wta_top/6_final.odb"
gds   = "build/wta_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wta_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wta_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Port partition, from its own flow
[[macro]]
name = "wta_port"
lef  = "$partition_views/wta_port.lef"
gds  = "build/wta_port/6_final.gds"
lib  = { slow = "$partition_views/wta_port_ss.lib", typical = "$partition_views/wta_port_tt.lib", fast = "$partition_views/wta_port_ff.lib" }

# SRAMs of the banks, from the kit
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# In shift the functional ports keep their budgets against scan_clk
[[timing.port]]
name     = "rx*_t*"
modes    = ["shift"]
input_ns = [0.0, 1.15]

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "tod_ns"
modes    = ["shift"]
input_ns = [0.0, 3.2]

# Scan chains
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks and resets too
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The raw resets reach the partitions' pins, behind which each partition
# takes them in its own synchronizers. Those are judged at the partition's
# level, since its crossings are not seen here.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tod_rst_n", "rx*_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.tod_rst_n", "u_port*.rx_rst_n"]
modes  = ["func"]
reason = "raw reset pins of the partitions, each taken inside by a two-stage wta_sync of its own domain and judged in the partition's crossing check"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tod_rst_n"]
to     = ["u_clock_reset.u_sync_*"]
modes  = ["func"]
reason = "raw reset pins, each taken by a two-stage wta_sync in wta_clock_reset, the core reset also in the tod domain for the epoch register"

[[crossing]]
scheme = "synchroniser"
from   = ["epoch_clean", "u_tod.epoch_toggle"]
reason = "the scrubber's clean epochs into the tod domain, each bit a level of its own, and the ToD unit's epoch toggle into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_tod.epoch_upcoming"]
to     = ["u_scrubber.next"]
reason = "the next epoch value, loaded by the scrubber only when the synchronized toggle changes, and held for at least one tod_clk period after it"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_port*.scan_in*"]
modes  = ["func"]
reason = "chain inputs of the partitions, read only while scan_en is high in shift mode; in this mode scan_en holds every scan flop on its D input, as the partition's own crossing check sees inside it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after synthesis, so the RTL passes the partitions' tied-low scan_out to the top's scan_out"

# Lockup latches that the flow puts where a chain passes from one clock
# tree to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, transparent while the launching tree's clock is low, so the next tree captures half a cycle later in shift"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The partition's modules count here too, with the same hold arms as in
# the partition's own configuration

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
text   = ["end else if (frame_end | frame_done) begin"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_rx_ingress"
text   = ["end else if (control_enable) begin"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_time_copy"
text   = ["end else if (snapshot_load) begin", "end else if (load) begin", "end else if (time_enable) begin"]
reason = "hold arms of registers behind their own clock gates, whose enable is the branch's condition or the reset: the gate passes no edge otherwise, so the arm runs only while scan_en holds the gate open"

# The top's own units

[[coverage.exclude]]
module = "wta_arbiter"
text   = ["end else if ((|request) | reserve_valid) begin"]
reason = "hold arm of the rotation pointer and bank reservation, behind a clock gate whose enable is the branch's condition or the reset: the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_bank"
text   = ["end else if (read_enable | read_last) begin"]
reason = "hold arm of the read-return flag, behind a clock gate whose enable is the branch's condition or the reset: the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_last_results"
text   = ["end else if (write_valid | first_valid | second_valid) begin"]
reason = "hold arm of the entry valid bits, behind a clock gate whose enable is the branch's condition or the reset: the arm runs only while scan_en holds the gate open"

[[coverage.exclude]]
module = "wta_update_engine"
text   = ["end else if (init_busy_q) begin", "end else if (any_valid) begin"]
reason = "hold arms of the init pass and the stage valid bits, behind clock gates whose enable is the branch's condition or the reset: the arm runs only while scan_en holds the gate open"
