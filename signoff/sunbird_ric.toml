# The 140 MHz grade. signoff/sunbird_ric_160.toml signs off the 160 MHz grade on the same routed layout.
include = "signoff/sunbird_ric.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sunbird_ric.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# CORE_PERIOD is the 140 MHz grade's functional clk_core period. Shift mode reads it for the slew limit.
[[mode]]
name = "func"
sdc = ["flow/sunbird_ric_func.sdc"]
vars = { CORE_PERIOD = "7.1428" }

[[mode]]
name = "shift"
sdc = ["flow/sunbird_ric_shift.sdc"]
vars = { CORE_PERIOD = "7.1428" }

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
reason = "memory test selection and result, written by their own clock only while the handshake is idle on their side and read only after the request or done has passed its ric_sync; the result registers have no reset, and after a core reset they change only once the reset guard has passed, when the APB side can no longer load them"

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

# GOALS
[[goal]]
figure = "power_mw"                 # workload power at 140 MHz, release 2.2's target (release 2.1: 58.46)
max = 57.0

# HAND-OFF VIEWS
# make views-commit copies these from the views that make views builds.
[[rebuilt]]
committed = "views/release-2.3/sunbird_ric.lef"
built = "build/flow/views_140/sunbird_ric.lef"

[[rebuilt]]
committed = "views/release-2.3/140/*.lib"
built = "build/flow/views_140/*.lib"

[[rebuilt]]
committed = "views/release-2.3/140/*.sdc"
built = "build/flow/views_140/*.sdc"
