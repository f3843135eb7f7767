# Sign-off configuration of IREC

include = "signoff/irec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Supply taps
# The chip drops its TopMetal2 grid onto the five TopMetal1 pins of each rail
# on the north edge. Each point is the centre of one pin's 18 x 10 um box, as
# the pdn stage of the 18 um straps gives its VDD and VSS bterms (die
# 3267.84 x 1633.92 um); sign-off feeds a 5 um square at each point, less than
# the pin that the chip's vias land on. The pdn stage puts every pin on the strap nearest a
# tenth, three tenths, half, seven tenths and nine tenths of the width, so
# read the boxes again whenever synthesis resizes the core.
[power]
sources.VDD = [
  ["TopMetal1", 306.28, 1628.92],
  ["TopMetal1", 959.87, 1628.92],
  ["TopMetal1", 1613.46, 1628.92],
  ["TopMetal1", 2267.05, 1628.92],
  ["TopMetal1", 2920.64, 1628.92],
]
sources.VSS = [
  ["TopMetal1", 329.28, 1628.92],
  ["TopMetal1", 982.87, 1628.92],
  ["TopMetal1", 1636.46, 1628.92],
  ["TopMetal1", 2290.05, 1628.92],
  ["TopMetal1", 2943.64, 1628.92],
]

# DRC decks
# The kit's extra rules are left out, as a release of over 10,000 cells leaves
# them out; sign-off prints this on every run. On this die they would add over
# an hour to the main rules' half hour (a run on F2's database streamed before
# detailed routing still had them running after an hour).
[decks]
extra_rules = false

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/irec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/irec_capture.sdc"]

# Scan ports are declared in the RTL and driven after scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chain stitching are added in the layout flow; the RTL ties scan_out low"

# SRAM model that can inject a stuck-at fault for the BIST runs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bist_req", "u_apb.cfg_ack", "u_bist.running", "u_bist.done", "u_bist.fail_any", "u_coef_in.bist_ans", "u_coef_in.bist_grant", "u_coef_in.cfg_req", "u_coef_in.core_busy", "u_ovl_ram_*.bist_fail", "u_pred_ram_*.bist_fail"]
reason = "four-phase handshakes and status levels, each a single register into a two-flop synchronizer of the other clock; the grant settles a core cycle before the answer rises and each fail flag a core cycle before done rises, so their synchronized copies are final when the register file reads them on the synchronized answer or done"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_width", "u_apb.cfg_mode"]
to = ["u_coef_in.mb_cols", "u_coef_in.hsmooth", "u_coef_in.overlap_en"]
reason = "the register file loads these copy registers only at the edge that raises its acknowledge, while the core waits with its request up and its synchronized acknowledge low, and presetn does not reset them; after presetn drops the acknowledge no load can come before COMMIT is written again, many pclk cycles after the core's synchronizer has let the acknowledge go, so the core copies them only while they are stable"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2_q"]
reason = "the synchronized core reset also reaches the register file as its core-in-reset status, through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "presetn"]
reason = "in test mode both resets come straight from their pins, bypassing the reset synchronizers, and the tester holds them static"

# Structure
[[allow]]
what = "constant_output"
names = ["prdata[12]", "prdata[13]", "prdata[15]"]
reason = "no register has a field in bits 12, 13 or 15, and ID has zeros there, so these read-data bits are always 0"

[[allow]]
what = "unread_input"
names = ["coef_header[13]", "coef_header[14]", "coef_header[15]"]
reason = "reserved header bits, which the interface document says are ignored"

[[allow]]
what = "unread_input"
names = ["coef_block[0]", "coef_block[1]", "coef_block[2]"]
reason = "the link input numbers the blocks from the block ends, so that a stream with wrong block numbers cannot stop the link; a stream that keeps the framing sends the same numbers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable field above bit 11"
