# ============================================================================
# calendula_rly.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/calendula_rly.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- views
# -D build=FOLDER judges the stages of another build folder.
[vars]
build = "build/calendula_rly"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func25"
sdc  = ["constraints/func25.sdc"]

[[mode]]
name = "func10"
sdc  = ["constraints/func10.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "rx_front"
text   = ["default: begin"]
reason = "the receive state is an enum of five codes that is only ever assigned them; codes 5 to 7 exist only as a power-up value, which the first edge in reset replaces"

[[coverage.exclude]]
module = "tx_front"
text   = ["default: begin"]
reason = "the transmit state is an enum of five codes that is only ever assigned them; codes 5 to 7 exist only as a power-up value, which the first edge in reset replaces"

[[coverage.exclude]]
module = "rel_copy"
text   = ["if (abort) begin"]
reason = "rx_front marks a first word only while no frame is open, and rw_ingress keeps the order of first and last words, so a first word never reaches rel_copy inside an open frame; a core reset clears all three together"

[[coverage.exclude]]
module = "rel_copy"
text   = ["in_words <= too_long ?"]
reason = "the receiver cuts every frame at 2048 bytes, 256 words, so the word index of a lane frame never reaches 256"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["rel_queue[3]", "rel_queue[4]"]
reason = "the port carries up to 24 queue numbers; with RELEASE_QUEUES = 8 its upper bits are 0"

[[allow]]
what   = "unread_input"
names  = ["tod[30]", "tod[31]", "tod[48]", "tod[49]", "tod[50]", "tod[51]", "tod[52]", "tod[53]", "tod[54]", "tod[55]", "tod[56]", "tod[57]", "tod[58]", "tod[59]", "tod[60]", "tod[61]", "tod[62]", "tod[63]", "tod[64]", "tod[65]", "tod[66]", "tod[67]", "tod[68]", "tod[69]", "tod[70]", "tod[71]", "tod[72]", "tod[73]", "tod[74]", "tod[75]", "tod[76]", "tod[77]", "tod[78]", "tod[79]"]
reason = "the due comparison takes the low 16 bits of the seconds, and nanoseconds stay below 10^9, so bits 30 and 31 are always 0"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["core_clk_sel", "core_rst_n", "u_clk_core_mux.en10_sync_q", "u_clk_core_mux.en25_sync_q", "u_clk_core_mux.en25_q", "u_clk_core_mux.mode_10g"]
to     = ["u_clk_core_mux.en10_sync_q", "u_clk_core_mux.en25_sync_q"]
reason = "the clock switch's cross-coupled handover: each side samples the select and reset and the other side's two enable stages on its rising edge and passes them on its falling edge; the switching simulation tests it with 40 switches at random phases"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rxe_rst_n", "rxw_rst_n", "tx_rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, each released through rst_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.cfg_ack", "u_cfg_core.cfg_ready", "u_cfg_core.cmd_ack", "u_cfg_core.stat_req", "u_cfg_regs.cfg_req", "u_cfg_regs.cmd_req", "u_cfg_regs.stat_ack"]
reason = "four-phase request and acknowledge between the register file and its core copy, each through sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_front_e.u_fifo.wr_ptr_gray", "u_rx_front_w.u_fifo.wr_ptr_gray", "u_tx_front_e.u_fifo.wr_ptr_gray", "u_tx_front_w.u_fifo.wr_ptr_gray", "u_tx_front_e.u_fifo.rd_ptr_gray", "u_tx_front_w.u_fifo.rd_ptr_gray", "u_rx_front_e.u_fifo.wr_ptr[3]", "u_rx_front_w.u_fifo.wr_ptr[3]", "u_tx_front_e.u_fifo.wr_ptr[5]", "u_tx_front_w.u_fifo.wr_ptr[5]", "u_tx_front_e.u_fifo.rd_ptr[5]", "u_tx_front_w.u_fifo.rd_ptr[5]"]
reason = "Gray pointers of the asynchronous FIFOs; a Gray pointer's top bit equals the binary one, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_merge_e.hold_growing", "u_egress_merge_w.hold_growing"]
reason = "the merge's flag for a hold buffer that grows above its base, a single bit that the transmitter takes through sync_bit to leave out the idle word it keeps after every eighth frame"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_front_e.u_fifo.g_marks.u_sync_marks.d", "u_tx_front_w.u_fifo.g_marks.u_sync_marks.d"]
reason = "frame-end count of the transmit FIFO, Gray coded, through sync_bit"

[[crossing]]
scheme = "reset"
from   = ["u_rx_front_e.u_fifo.rd_clear_q", "u_rx_front_e.u_fifo.rd_rst", "u_rx_front_e.u_fifo.wr_clear_q", "u_rx_front_e.u_fifo.wr_rst", "u_rx_front_w.u_fifo.rd_clear_q", "u_rx_front_w.u_fifo.rd_rst", "u_rx_front_w.u_fifo.wr_clear_q", "u_rx_front_w.u_fifo.wr_rst", "u_tx_front_e.u_fifo.rd_clear_q", "u_tx_front_e.u_fifo.rd_rst", "u_tx_front_e.u_fifo.wr_clear_q", "u_tx_front_e.u_fifo.wr_rst", "u_tx_front_w.u_fifo.rd_clear_q", "u_tx_front_w.u_fifo.rd_rst", "u_tx_front_w.u_fifo.wr_clear_q", "u_tx_front_w.u_fifo.wr_rst"]
reason = "a FIFO side's reset passes to the other side as a synchronized flag, which then flushes"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_front_e.u_fifo.g_row[*].row_q", "u_rx_front_w.u_fifo.g_row[*].row_q", "u_tx_front_e.u_fifo.g_row[*].row_q", "u_tx_front_w.u_fifo.g_row[*].row_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.cmd_rdata", "u_cfg_core.stat_addr", "u_cfg_core.stat_data", "u_cfg_regs.cmd", "u_cfg_regs.cmd_lane", "u_cfg_regs.g_snapshot[*].u_word.q"]
reason = "register snapshot, commands and status, held while their request or acknowledge crosses and taken once it has"
