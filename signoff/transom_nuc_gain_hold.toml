include = "signoff/transom_nuc_gain_hold.limits.toml"
name = "transom_nuc_gain_hold"
design = "eco/design.json"

[files]
# The patched RTL's own synthesis, which equiv compares with the ECO's result
synth = "build/transom_nuc_gain_hold/1_synth.v"
odb = "build/transom_nuc_gain_hold/6_final.odb"
gds = "build/transom_nuc_gain_hold/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/transom_nuc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/transom_nuc.sdc"]

# MACROS
# The kit's SRAM LEFs carry no antenna values. The grade script writes copies
# with a gate area on every input pin, so that the router repairs those nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*macro/addr0*", "*macro/addr1*", "*macro/wmask0*"]
reason = "the SRAM views limit address and mask pins to 0.04 ns, which no cell meets. They are held to the grade's 0.75 ns instead"

# PORT BUDGETS, SCAN AND SHIFT MODE
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["s_raw_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["m_pix_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["s_coef_*", "s_prev_*", "s_prevbin_*", "m_coef_*", "m_bin_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the flops directly"

[[crossing]]
scheme = "synchroniser"
from = [
    "*crossing*apb_alive_q*", "*crossing*apb_peer_down_q*", "*crossing*param_request_q*", "*crossing*status_ack_q*",
    "*crossing*pixel_alive_q*", "*crossing*pixel_peer_down_q*", "*crossing*param_ack_q*", "*crossing*status_request_q*",
]
reason = "alive flags and request and acknowledge toggles of the parameter and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*crossing*param_hold_q*", "*crossing*status_hold_*"]
reason = "held parameter and status words, stable while their request toggle is in flight and taken once it is synchronized"

# PORT BITS THAT CARRY NOTHING
[[allow]]
what = "constant_output"
names = ["m_pix_tdata[14]", "m_pix_tdata[15]"]
reason = "corrected pixels are 14 bits wide in a 16-bit tdata, and bits 15:14 are zero by the interface note"

[[allow]]
what = "unread_input"
names = ["s_raw_tdata[14]", "s_raw_tdata[15]", "s_prev_tdata[14]", "s_prev_tdata[15]"]
reason = "raw and previous pixels are 14 bits wide in a 16-bit tdata, and bits 15:14 are ignored by the interface note"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_out is tied low in the RTL until the chains are stitched"

[power]
workload = "test=workload,cases=cases"

# FROZEN
# Release 1.4's routed database is the start. The ECO adds cells in free
# space and routes only the nets that it touched.
[frozen]
start = "build/transom_nuc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["frame_ctrl.gain_hold$_DFFE_PN0P_", "update.gain_hold_local$_DFF_P_"]
reason = "the two registers of the gain hold are new sinks of existing clock leaves, the leaf of gain_shift[0] and the pipeline gate copy of pass_9"

# ECO SIZE
# Ceilings from the netlist difference, derived in the specification's Gain
# hold section: 11 cells and 34 nets for the change, up to nine repair
# buffers with a net each, up to two antenna diodes, and up to ten held nets
# in the way of new pins.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53
