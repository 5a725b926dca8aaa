# Release 1.3: the metal-only ECO on the routed database of release 1.2, which adds STATUS.out_saturated from
# spare cells. The design, the bench and the constraints are the patched copy that make eco-sources writes.
include = "signoff/sunbird_ric.limits.toml"
name = "sunbird_ric-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sunbird_ric.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CORNERS
# The block is timed on the kit's standard-cell Liberty, the revision that synthesis and the layout flow optimize
# with, rather than the platform's older copy that is read by default. make signoff-platform-lib times the same
# layout on that copy by setting cell_liberty.
[vars]
cell_liberty = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$cell_liberty/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$cell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/flow/sunbird_ric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/sunbird_ric_shift.sdc"]

# PORTS
# Shift mode keeps the functional budgets, and the scan ports get a fifth of their chain's period in both modes.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

# Drivers and loads of the SDC, derived in doc/constraints.rst
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "m_axis_*"
load_ff = 40

[[timing.port]]
name = "apb_*"
load_ff = 20

[[timing.port]]
name = "scan_out*"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously; each reset is released through its own ric_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge"]
reason = "four-phase handshake between pclk and clk_core; request and acknowledge each pass a two-flop ric_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_transfer*", "u_config_sync.status_transfer*", "u_config_sync.saturation_transfer"]
reason = "transfer registers, loaded only by the handshake and read only after the request or acknowledge has passed its ric_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.test_request", "u_memory_test_control.done_q"]
reason = "four-phase handshake of the memory test between pclk and clk_core; request and done each pass a two-flop ric_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.test_select*", "u_apb_regs.test_inject*", "u_memory_test_control.result_*"]
reason = "memory test selection and result, written only while the handshake is idle on their side and read only after the request or done has passed its ric_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; in the RTL scan_in is unread and scan_out is tied low"

# RTL COMPARISON
[[retimed]]
registers = ["u_fft_engine.result_swap_q", "u_fft_engine.out_re", "u_fft_engine.out_im"]
reason = "the four copies of the output swap select are kept in the netlist, one for each group of output bits, while the check's reading of the RTL merges them into one, so the output register's next state is compared with copies that the RTL no longer has; the layout netlist is proved equal to the RTL by the project's own equivalence run (make equivalence-layout, scan_en held at 0)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "input I is in tdata[11:0] and Q in tdata[27:16]; the other bits carry nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]"]
reason = "bits 23:21 of a write lie in no writable field of the register map"

# DECKS
# The block has over 10,000 cells, so DRC runs the kit's main rules alone, as a release does.
[decks]
extra_rules = false

# FROZEN BASE
# Against the routed layout of release 1.2, which make rebuilds from the frozen design. The new registers are
# spare flops, so their cells and places are those of release 1.2, but they are new sinks of three clock gate
# leaves.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_5_flop_0", "spare_5_flop_1", "spare_4_flop_0", "u_config_sync.saturation_wanted*",
          "u_config_sync.saturation_transfer*", "u_apb_regs.out_saturated*"]
reason = "the three spare flops used are renamed to the registers of the patched RTL, and are new sinks of leaves of the control, status transfer and status flags gates"

# GOALS OF THE ECO
[[goal]]
figure = "power_mw"                 # workload power of release 1.3
max = 60.0

# HAND-OFF VIEWS
# make eco-views-commit copies these from the views that make eco-views builds.
[[rebuilt]]
committed = "views/release-1.3/sunbird_ric.lef"
built = "build/eco/flow/views/sunbird_ric.lef"

[[rebuilt]]
committed = "views/release-1.3/*.lib"
built = "build/eco/flow/views/*.lib"

[[rebuilt]]
committed = "views/release-1.3/*.sdc"
built = "build/eco/flow/views/*.sdc"
