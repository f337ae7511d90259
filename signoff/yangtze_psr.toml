include = ["signoff/yangtze_psr.limits.toml", "signoff/yangtze_psr.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# scan flops, chains and the reset synchronisers' scan multiplexers are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the synthesised netlist has no chain and ties scan_out low"

# reserved fields of the ports, as the interface specification gives them
[[allow]]
what = "constant_output"
names = ["cxl_hdr[91]"]
reason = "tag bit 10 of the write header is zero while NUM_TAGS is 1,024; it carries tags up to 1,536"

[[allow]]
what = "constant_output"
names = ["qm_head_data[25]", "qm_head_data[26]", "qm_head_data[27]", "qm_head_data[28]", "qm_head_data[29]", "qm_head_data[30]", "qm_head_data[31]", "qm_head_data[43]", "qm_head_data[44]", "qm_head_data[45]", "qm_head_data[46]", "qm_head_data[47]", "qm_head_data[48]", "qm_head_data[49]", "qm_head_data[50]", "qm_head_data[51]", "qm_head_data[52]", "qm_head_data[53]", "qm_head_data[54]", "qm_head_data[55]", "qm_head_data[56]", "qm_head_data[57]", "qm_head_data[58]", "qm_head_data[59]", "qm_head_data[60]", "qm_head_data[61]", "qm_head_data[62]"]
reason = "the head channel's bits 31 to 25 and 62 to 43 are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["qm_db_data[25]", "qm_db_data[26]", "qm_db_data[27]", "qm_db_data[28]", "qm_db_data[29]", "qm_db_data[30]", "qm_db_data[31]", "qm_db_data[43]", "qm_db_data[44]", "qm_db_data[45]", "qm_db_data[46]", "qm_db_data[47]", "qm_db_data[48]", "qm_db_data[49]", "qm_db_data[50]", "qm_db_data[51]", "qm_db_data[52]", "qm_db_data[53]", "qm_db_data[54]", "qm_db_data[55]", "qm_db_data[56]", "qm_db_data[57]", "qm_db_data[58]", "qm_db_data[59]", "qm_db_data[60]", "qm_db_data[61]", "qm_db_data[62]", "qm_db_data[63]"]
reason = "the doorbell's bits 31 to 25 and 63 to 43 are reserved and ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and bits 1 and 0 are ignored"

[[mode]]
name = "func"
sdc = ["constraints/yangtze_psr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yangtze_psr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/yangtze_psr_capture.sdc"]

# core_reset is released on clk_core and sampled by the neighbours like a north port
[[timing.port]]
name = ["core_reset"]
modes = ["func"]
output_ns = [0.0, 0.812]

# scan ports are idle in func mode and carry the west-edge budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# in test modes every port is driven and sampled by the tester on test_clk
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pll_800m"
lef = "views/pll_800m.lef"
lib = { SS = "views/pll_800m_ss.lib", TT = "views/pll_800m_tt.lib", FF = "views/pll_800m_ff.lib" }
model = ["models/pll_800m.v"]

# Flat synthesis names each register after the net it drives, so a register that is a unit's output
# goes by the top-level name, with the cell suffix matched by the star.
[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronisers, so the resets act directly on test_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["u_pll"]
to = ["u_clock_reset.u_core_reset*"]
modes = ["func"]
reason = "loss of lock asserts the core reset at once, and both core reset synchronisers release it"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll"]
to = ["u_clock_reset.u_lock_sync.*"]
reason = "lock status into the refclk domain"

# The stitching ends chain 7 on cross_blocked, a refclk register. The entry comes before the
# qualified entry that would take this crossing as one of its own.
[[crossing]]
scheme = "other"
from = ["cross_blocked*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the east scan chain ends on a refclk register, and scan_out is read only in shift, where every flop runs on test_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cross_req*"]
reason = "register request from refclk into the core"

[[crossing]]
scheme = "qualified"
from = ["cross_write*", "cross_blocked*", "cross_addr*", "cross_wdata*", "cross_queue*", "cross_stream*"]
reason = "request words held while cross_req is high and captured once the synchronised request arrives"

[[crossing]]
scheme = "synchroniser"
from = ["cross_ack*", "refused_flag*", "init_busy*", "u_clock_reset.u_core_reset*"]
reason = "acknowledge and core status into the refclk domain"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata*"]
reason = "read data held while cross_ack is high and loaded once the synchronised acknowledge arrives"

[[coverage.exclude]]
module = "psr_context_store"
text = ["default: rdata_now = '0;", "end else if (c_op.field == 4'd6) begin"]
reason = "Q_QUANTUM and Q_DEFICIT (fields 7 and 8) are served by the arbiter and the register port decodes no queue field above 8, so the context store reads and writes fields 0 to 6 only"

[[coverage.exclude]]
module = "psr_context_store"
text = ["default: begin"]
reason = "the operation select forms only the five operation codes"

[[coverage.exclude]]
module = "psr_drr_arbiter"
text = ["if (!live) begin"]
reason = "live is low only in the first cycle after reset, when memory initialisation is already running and holds the port idle through the outer branch"

[[coverage.exclude]]
module = "psr_drr_arbiter"
text = ["end else if (w_partial) begin"]
reason = "only one search runs at a time and a row's summary bit is set exactly while the row holds an armed queue, with the row writes in flight forwarded to the search, so a search that does not start inside its start row always finds a queue"

[[coverage.exclude]]
module = "psr_pool_allocator"
text = ["default: register_data = '0;"]
reason = "the register port decodes stream window fields 0 to 4 only"

[[coverage.exclude]]
module = "psr_reg_core"
text = ["default: state <= IDLE;"]
reason = "the six states leave two codes of the state register unused, and nothing else loads it"

[[coverage.exclude]]
module = "psr_request_builder"
text = ["default: begin"]
reason = "the seven states leave one code of the state register unused, and nothing else loads it"

[[coverage.exclude]]
module = "psr_tag_table"
text = ["if (queue_tag[0][10])"]
reason = "with NUM_TAGS at 1,024 every granted tag is below 1,024, so a queued table write never has tag bit 10 set"
