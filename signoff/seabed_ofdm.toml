include = "signoff/seabed_ofdm.limits.toml"
design = "design.json"

[files]
synth = "build/seabed_ofdm/synth/seabed_ofdm.v"
def = "build/seabed_ofdm/final.def"
gds = "build/seabed_ofdm/seabed_ofdm.gds"

# The kit's extra rules run on one core and take over an hour on this die; a release of a block
# this size leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Shift mode keeps the functional budgets of the specification, which binds them in func only.
[[timing.port]]
name = "cell*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "carrier*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ifft*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "gi*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "symbol_strobe"
modes = ["shift"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.8]
output_ns = [0.0, 11.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Pins that the specification leaves to the block: the tester's scan pins, and the clocks, resets
# and test controls, which are driven like every other pin.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.7]
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "fabric_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "fabric_rst_n"
driver = "sg13g2_buf_2"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM views state A_DOUT's capacitance limit as 6.4e-14 in a picofarad library; the SDC holds these pins to the intended 64 fF"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map has 32-bit registers at byte addresses, so the two low address bits carry no information, and the interface specification ignores the protection bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every clear from the pins and holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.u_cfg_tx.req_q", "u_sync.u_bus_tx.req_q", "u_sync.u_cfg_rx.ack_q", "u_sync.u_bus_rx.ack_q", "u_sync.has_set_q", "u_sync.running_q"]
reason = "four-phase requests and acknowledges, and the core's running and has-set levels, each through a two-flop sync_cell in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_sync.send_*"]
reason = "configuration sets and register-bus requests are held by the fabric from before its request rises until the acknowledge returns, and the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sync.reply_rdata", "u_sync.reply_error"]
reason = "read data and the error flag are held by the core until the fabric, on its synchronized acknowledge, takes them into the response registers"

# The six wake-up runs, on a second top built from the same bench
[[extra_bench]]
top = "seabed_ofdm_wake_tb"
files = ["tb/seabed_ofdm_wake_tb.sv"]
inc = ["tb"]
plusargs = ["+test=wake_together", "+test=wake_alone", "+test=wake_window", "+test=wake_mimo", "+test=wake_axi",
            "+test=wake_reset"]

# Branches that no input sequence reaches
[[coverage.exclude]]
module = "correction_unit"
text = ["assign saturated_i =", "assign saturated_q ="]
reason = "s = (mu * g + 128) >> 8 is below 2^17 for mu <= 511 and g <= 2^16, and |y_p| <= 2^15, so |alpha| stays below 65,409 and neither saturation of alpha can act"

[[coverage.exclude]]
module = "pass_controller"
text = ["limit <= tr_limit > 5'd16"]
reason = "LIMIT stores 16 for any value above 16, so the committed limit that reaches the core never exceeds 16"

[[coverage.exclude]]
module = "symbol_buffer"
text = ["assign lane_address0 = lane1_low", "assign lane_wdata0 = lane1_low"]
reason = "with two lanes, word bit 11 of lane 1 is its lane number, so lane 1 never addresses buf0 and lane1_low is constant 0"

[[coverage.exclude]]
module = "pilot_sequencer"
text = ["3'd6: spacing = 6'd24", "3'd6: spacing_less = 5'd23"]
reason = "pattern bits [3:1] = 6 are SP24_2 and SP24_4 (codes 12 and 13), which PILOT refuses with SLVERR, and the applied pattern resets to code 0"

[[coverage.exclude]]
module = "handshake_tx"
text = ["if (ack_sync) begin"]
reason = "both senders are in the fabric domain and the far end is the core at twice the clock rate. A fabric reset drops the request and holds the acknowledge synchronizer for at least two fabric cycles after the pin rises, while the core drops its acknowledge within three core cycles of the request falling. A cancel follows a core reset, which clears the acknowledge at once, and an acknowledge raised before it is seen in the request state ahead of the cancel. So the acknowledge is never high in the settle state"

[[coverage.exclude]]
module = "pilot_tables"
text = ["default: scattered_amplitude ="]
reason = "the default arm answers pattern codes 12 and 13 and boosts 5 to 7, which PILOT refuses with SLVERR, so the applied set never holds them"

# The six late-symbol runs, on a third top built from the same bench
[[extra_bench]]
top = "seabed_ofdm_late_tb"
files = ["tb/seabed_ofdm_late_tb.sv"]
inc = ["tb"]
plusargs = ["+test=late_start", "+test=late_mimo", "+test=late_partner", "+test=late_disable", "+test=late_reset",
            "+test=late_clear"]

# OWN CHECKS SEEN FAILING
# Each own check against one planted fault, in a copy of the project and its build. The commands
# run on one thread, because the sign-off runs them side by side, and -o keeps make from remaking
# a layout stage whose copy is newer or older than its digest. The power shares take over an hour
# on a clean netlist, so their fault is recorded in runs/faults-1.rst instead.
[[fault]]
name = "scan_link_cut"
build = "sh tests/faults/cut_scan_link.sh build/seabed_ofdm/seabed_ofdm.v build/seabed_ofdm/reports/scan_chains.txt"
command = "make scan-flush NETLIST=build/seabed_ofdm/seabed_ofdm.v THREADS=1"
says = "chain 4: 864 flops, 928 bits checked, 445 wrong"
needs = ["build/seabed_ofdm/seabed_ofdm.v"]
release = true

[[fault]]
name = "clock_gates_bypassed"
build = "sh tests/faults/bypass_clock_gates.sh build/seabed_ofdm/seabed_ofdm.v"
command = "make gating-ratio NETLIST=build/seabed_ofdm/seabed_ofdm.v THREADS=1"
says = "FAIL  0 of 7413 flops behind a clock gate"
needs = ["build/seabed_ofdm/seabed_ofdm.v"]
release = true

[[fault]]
name = "core_reset_root_open"
build = "sh tests/faults/open_core_reset.sh build/seabed_ofdm/seabed_ofdm.v"
command = "make xcheck-netlist NETLIST=build/seabed_ofdm/seabed_ofdm.v THREADS=1"
says = "xcheck on build/seabed_ofdm/seabed_ofdm.v: FAIL"
needs = ["build/seabed_ofdm/seabed_ofdm.v"]
release = true

[[fault]]
patch = "tests/faults/xcheck_valid_unreset.patch"
command = "make xcheck"
says = "xcheck: FAIL"
release = true

[[fault]]
name = "macro_turned_register_moved"
build = "sh tests/faults/spoil_floorplan.sh build/seabed_ofdm/final.def"
command = "make check-floorplan PLACED=build/seabed_ofdm/final.def THREADS=1 -o build/seabed_ofdm/5_grid.def -o build/seabed_ofdm/final.def"
says = "FLOORPLAN CHECK FAILED: 6"
needs = ["build/seabed_ofdm/5_grid.def", "build/seabed_ofdm/final.def"]
release = true

[[fault]]
name = "lef_pin_layer"
build = "sh tests/faults/lef_pin_layer.sh build/seabed_ofdm/views/seabed_ofdm.lef"
command = "make check-views"
says = "symbol_strobe on Metal5"
needs = ["build/seabed_ofdm/seabed_ofdm.gds", "build/seabed_ofdm/views/seabed_ofdm.v", "build/seabed_ofdm/views/seabed_ofdm_pg.v",
         "build/seabed_ofdm/views/seabed_ofdm_min.spef", "build/seabed_ofdm/views/seabed_ofdm_typ.spef",
         "build/seabed_ofdm/views/seabed_ofdm_max.spef", "build/seabed_ofdm/views/seabed_ofdm_slow.lib",
         "build/seabed_ofdm/views/seabed_ofdm_typ.lib", "build/seabed_ofdm/views/seabed_ofdm_fast.lib"]
release = true

[[fault]]
name = "resistive_reset_root"
build = "sh tests/faults/resistive_reset_root.sh build/seabed_ofdm/views/seabed_ofdm_max.spef"
command = "make reset-tree THREADS=1 -o build/seabed_ofdm/views/seabed_ofdm_min.spef -o build/seabed_ofdm/views/seabed_ofdm_typ.spef -o build/seabed_ofdm/views/seabed_ofdm_max.spef"
says = "FAIL  slow u_core_rst: recovery slack"
needs = ["build/seabed_ofdm/final.def", "build/seabed_ofdm/views/seabed_ofdm_min.spef",
         "build/seabed_ofdm/views/seabed_ofdm_typ.spef", "build/seabed_ofdm/views/seabed_ofdm_max.spef"]
release = true

[[fault]]
patch = "tests/faults/pairing_dropped_tag.patch"
command = "make pairing PAIRING_RUNS=discarded_partner_outstanding PAIRING_JOBS=1 SIM_JOBS=1"
says = "pairing verilator discarded_partner_outstanding: FAIL"
release = true
