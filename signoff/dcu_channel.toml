include = ["signoff/dcu_channel.limits.toml", "signoff/dcu_channel.sources.toml"]
design = "designs/dcu_channel.json"

[files]
synth = "build/dcu_channel/synth.v"
odb = "build/dcu_channel/final.odb"
gds = "build/dcu_channel/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dcu_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_channel.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# the top's store, for the bench that tests the partition in place
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# port budgets
# The partition's budgets are shares of each clock's period, taken from the
# top floorplan. Registers at both ends of a core_clk port leave the top's
# wire (up to about 300 um from the sequencer, 40 um from the store) 60% of
# the period. rdo_ready runs through the readout's handshake logic here, so
# the top keeps 40%. Capture and ring ports take the top's budgets.
[[timing.port]]
name = ["cap_data*", "cap_valid*"]
input_ns = [0.150, 0.800]
against = "pin"

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rdo_ready"]
input_pct = [0, 40]

[[timing.port]]
name = ["exp_valid", "exp_data*", "ctl_*", "rdo_cmd_valid", "rdo_cmd_kind*"]
input_pct = [0, 60]

[[timing.port]]
name = ["exp_req", "sts_*", "rdo_cmd_ready", "rdo_valid", "rdo_data*", "rdo_last"]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 25]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The 65 capture registers hang on the first branch of the cap_clk tree, ahead
# of the FIFO entries, because hold at the capture inputs has only the 150 ps
# minimum input delay to cover their latency. Listed here, they are no longer
# held to the mean arrival, so their own 80 ps skew target needs its own check.
[[timing.offset]]
name = ["u_cap_input.valid*", "u_cap_input.write_data*"]
reason = "capture registers are clocked from the first cap_clk branch, ahead of the FIFO entries, for hold at the capture inputs"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "ring_rst_n"]
reason = "raw reset pins, released through dcu_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage"]
reason = "the core side's synchronized reset holds the capture side's reset chain, which releases it through its own stages"

[[crossing]]
scheme = "synchroniser"
from = ["read_held"]
gated_by = ["u_core_reset.stage"]
reason = "the core side's acknowledge of a capture reset, into the two seen stages of the capture reset chain, which the chain's own reset clears"

[[crossing]]
scheme = "other"
from = ["run_end"]
reason = "the pulse as a run ends clears the capture side's fresh flag at once, which the FIFO entry takes as data a capture edge later; a word captured during the pulse is discarded in either case, since no run is taking words"

[[crossing]]
scheme = "other"
from = ["run_mark"]
reason = "the run mark is sampled once at the capture edge and stored with the word in its FIFO entry, a capture period later; a word at the mark's change may carry either value, which the start-of-run bounds allow"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_sync.d", "u_fifo.release_code"]
reason = "write and release pointers of the crossing FIFO, in a code that changes one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["overflow_toggle"]
reason = "the overflow flag crosses as a toggle, one change per dropped word"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_sync.d"]
reason = "the capture side's synchronized reset, seen by the core side as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.cancel", "u_ring_node.acknowledge"]
reason = "four-phase request and acknowledge, and the request's withdrawal at the deadline, between the ring node and the core side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_data"]
reason = "a FIFO entry is written before the write pointer that covers it crosses, and is read only once that pointer is seen"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "a ring request is held stable from before its request rises until its reply"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_data", "u_ring_node.result_error"]
reason = "a register reply is held stable from before its acknowledge rises until the ring side sends it"

# power
# The feed points where the top's M7 straps cross the M6 pins are in
# dcu_channel.sources.toml.
[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram_256x64 = 3.0

# coverage
[[coverage.exclude]]
module = "dcu_hist_lane"
text = ["saturated ? count : count + 32'd1"]
reason = "a run compares fewer than 2^32 samples and every run follows an ARM, which clears the histograms, so a lane bin counts at most 2^30 and its saturation cannot be reached"
