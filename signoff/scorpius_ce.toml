include = ["signoff/scorpius_ce.limits.toml", "signoff/scorpius_ce.feeds.toml"]
design = "design.json"

# the flat layout of 2.5 by 1.5 mm takes the decks and extraction far past a
# small block's time-outs
patience = 3

# the flow's variant and the stage whose database is judged; -D layout=3_place
# while the block is not yet routed
[vars]
variant = "base"
layout = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/scorpius_ce/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/scorpius_ce/$variant/$layout.odb"
gds = "build/flow/results/ihp-sg13g2/scorpius_ce/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/scorpius_ce_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scorpius_ce_scan_shift.sdc"]

# the macros' clock, one generated clock for each branch of its multiplexer
[[timing.clock]]
name = "clk_macro"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk_macro"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# clock ports, driven from the pll on the north edge and from the fabric
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

# core reset, asynchronous, bounded by its own maximum delay
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

# fabric reset, released on hclk by the fabric like the bus signals, so its
# recovery and removal are timed from the port at the bus budget
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"

# test mode, static and held by case analysis in both modes
[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# scan enable, static in each mode and held by case analysis
[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

# scan chains, south edge; about half the core period, so that the same ports
# time in function too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# functional ports while shifting: the same neighbours and budgets as in function
[[timing.port]]
name = "fft_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "eq_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ahb_*", "bist_*", "irq"]
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan is added after synthesis, by the flow's own scripts
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan ones after the floorplan and stitched by location after global placement; the RTL declares the scan ports with the outputs tied low"

# The two low bits of the canceller's offset load the constant low bits of
# 511 and have no reset, so synthesis ties them to that constant although
# every other flip-flop is kept.
[[retimed]]
registers = ["u_ici.offset_i[0]", "u_ici.offset_i[1]"]
reason = "u_ici.offset_i[1:0] load the constant 2'b11 every cycle and have no reset, so synthesis replaces them with the constant"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
to = ["u_bist.u_enable_sync.first_stage_reg"]
reason = "the fabric's BIST request, synchronous to hclk and synchronized on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.request_reg", "u_regs.config_ack_reg", "u_regs.config_request_reg", "u_regs.receiver_state[*]_reg", "u_regs.sender_down_reg", "u_regs.status_ack_reg", "u_regs.status_request_reg"]
reason = "toggles and link states of the configuration, status and BIST handshakes, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through the reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["u_bist.core_running_reg", "u_reset_sync.second_stage_reg"]
reason = "the core's released reset and running flag clear the fabric side's synchronizers asynchronously, so either reset clears both ends of each handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_word_sent[*]_reg"]
reason = "the status snapshot is held while its toggle crosses, and the fabric loads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_word_sent[*]_reg"]
reason = "the configuration word is held while its toggle crosses, and the core loads it only after the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["u_group*.core_address[*]_reg", "u_group*.core_enable_reg", "u_group*.core_write_reg", "u_group*.state_write_data[*]_reg", "u_group*.covariance_write_data[*]_reg"]
reason = "the macros change hands between clk and hclk only with their clock gates closed, after the core's last write, so core commands never meet an hclk edge at the macros"

[[crossing]]
scheme = "other"
from = ["u_bist.bist_write_data[*]_reg", "u_bist.bist_address[*]_reg", "u_bist.bist_enable[*]_reg", "u_bist.bist_write_reg", "u_bist.bist_select_reg"]
reason = "BIST commands reach the macros only while bist_ready is high, with the macros on hclk; the select and A_BIST_EN change only with the macro clocks stopped"

[[crossing]]
scheme = "other"
from = ["u_group*.u_state.u_macro.A_DOUT", "u_group*.u_covariance.u_macro.A_DOUT"]
reason = "bist_dout loads read data only in BIST and the core's capture registers only in function, so each takes A_DOUT in the domain that clocks the macros"

# bus inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are accepted, so the byte address within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and the slave has no burst behaviour"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map writes bits 0 to 8 only, the restart bit of CTRL being the highest, so write data above bit 8 is not stored"

# Each macro's power at full load, one read and one write every nine cycles,
# priced from the typical Liberty's energy per access by `make power`. The
# drop analysis otherwise weighs the macros' access conditions as independent
# and counts about a fifth of it.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 2.0

# hand-off views, committed as the last full run wrote them
[[rebuilt]]
committed = "views/scorpius_ce.lef"
built = "build/flow/views/scorpius_ce.lef"

[[rebuilt]]
committed = "views/scorpius_ce_*.lib"
built = "build/flow/views/scorpius_ce_*.lib"

[[rebuilt]]
committed = "views/scorpius_ce_*.sdc"
built = "build/flow/views/scorpius_ce_*.sdc"
