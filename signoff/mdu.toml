# -----------------------------------------------------------------------------
# mdu.toml : sign-off configuration of the MDU block
# -----------------------------------------------------------------------------
include = "signoff/mdu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/mdu.synth.v"
def   = "build/flow/mdu.final.def"
gds   = "build/flow/mdu.final.gds"

# Release 2.4 is wired from spares on release 2.3's layout, whose DEF the
# layout's last stage writes before the change
[frozen]
start  = "build/flow/mdu.base.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 2.4 goes onto release 2.3's base layers (layout L25); only the masks from Metal1 to Metal5 and their vias change"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mdu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdu.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mdu.capture.sdc"]

# =============================================================================
# Tester timing in capture
# =============================================================================
# One timing set of the tester for every port, that of the scan ports in shift
[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# =============================================================================
# Scan inserted by the layout flow
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# =============================================================================
# Netlist structure
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]",
          "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
          "desc_data[47]", "desc_data[78]", "desc_data[79]", "desc_data[110]", "desc_data[111]"]
reason = "reserved descriptor bits, zero by the descriptor layout: bits 31:20, bit 15 of slot 0 and bits 15:14 of slots 1 and 2"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that a word-wide register file with no wait on writes doesn't decode: byte address bits, transfer size, the sequential bit of HTRANS, and write data bits 31:30, where no register has a bit (MBIST_CTRL's fields end at bit 29)"

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous resets released through their own two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.need",
          "u_config_cdc.status_request", "u_config_cdc.status_acknowledge"]
modes  = ["func", "capture"]
reason = "four-phase handshake bits of the configuration and status transfers, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_cdc.start_request", "u_mbist_cdc.start_acknowledge",
          "u_mbist_cdc.result_request", "u_mbist_cdc.result_acknowledge"]
modes  = ["func", "capture"]
reason = "four-phase handshake bits of the memory test's start request and its result, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_cdc.start_holding"]
to     = ["u_mbist_cdc.received"]
modes  = ["func"]
reason = "the memory test's banks and fail injection held in the fabric domain while the start request is high; the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_cdc.result_holding"]
to     = ["u_mbist_cdc.status_running", "u_mbist_cdc.status_done", "u_mbist_cdc.status_aborted",
          "u_mbist_cdc.status_refused", "u_mbist_cdc.status_fail", "u_mbist_cdc.status_first_bank",
          "u_mbist_cdc.status_first_address"]
modes  = ["func"]
reason = "the memory test's result held in the core domain while the result request is high; the fabric loads MBIST_STATUS from it only in the cycle after the synchronized result request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.holding"]
to     = ["u_config_cdc.received"]
modes  = ["func"]
reason = "configuration words held in the fabric domain while the request is high; the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.status_holding"]
to     = ["u_config_cdc.status_error", "u_config_cdc.status_picture", "u_config_cdc.status_taken"]
modes  = ["func"]
reason = "status words held in the core domain while the status request is high; the fabric captures them through a clock gate enabled by the synchronized status request"

# In capture test_mode bypasses the reset synchronizers, so the resets reach
# the flip-flops directly. Every clock gate follows its functional enable in
# capture (its test enable is scan_en alone), but the tester, not a
# handshake, orders the two clocks' capture cycles
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["capture"]
reason = "the reset synchronizers are bypassed in test mode; the tester drives each reset against its own clock, and the capture constraints time its release at every flip-flop by recovery and removal"

[[crossing]]
scheme = "other"
from   = ["u_config_cdc.holding", "u_config_cdc.status_holding",
          "u_mbist_cdc.start_holding", "u_mbist_cdc.result_holding"]
modes  = ["capture"]
reason = "the tester pulses core_clk and fabric_clk in separate capture cycles, so a held word is still while the other clock captures it; the capture constraints time these paths over one period for setup and hold"

# =============================================================================
# Benches of the project beside the locked one
# =============================================================================
# Crossing edge timing, sets taken at picture starts, field dominance, neighbours A and B and the fabric release
[[extra_bench]]
top      = "mdu_crossing_tb"
files    = ["tests/crossing/mdu_crossing_tb.sv"]
plusargs = ["+test=handshake", "+test=pictures", "+test=dominance", "+test=neighbour_b",
            "+test=neighbour_a", "+test=reset_edge", "+test=reset_idle",
            "+test=picture_start"]

# =============================================================================
# Decks
# =============================================================================
[decks]
extra_rules = false

# =============================================================================
# Goals of the project
# =============================================================================
# Release 2.2: release 2.0's 72.2 mW plus the part of release 2.1's rise
# that its trace shows will stay after the idle gating, the repair target and
# the clock tree (run 17)
[[goal]]
figure = "power_mw"
max = 75.9

# =============================================================================
# Planted faults for the project's own checks
# =============================================================================
# The decode without cost bit 0 differs only at costs 65,534 and 65,535,
# which the locked bench's directed ties cases reach
[[fault]]
patch = "tests/faults/eco_cost_bit0.patch"
fails = "bench"

# Memory test: a compare bit left out, an address step skipped, a
# background not inverted, and the A_BIST_EN rule broken (caught by the
# bank wrappers' assertion)
[[fault]]
patch = "tests/faults/mbist_compare_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_address_step.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_background.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_bist_en_rule.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/unreset_hreadyout.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
patch   = "tests/faults/unguarded_engine_assertion.patch"
command = "make bench-random"
says    = "BENCH-RANDOM FAIL"

[[fault]]
patch   = "tests/faults/late_set_capture.patch"
command = "make bench-crossing"
says    = "BENCH-CROSSING FAIL"
