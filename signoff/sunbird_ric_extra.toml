# Measurements beside sign-off, on the same layout: DRC with the kit's extra rules (make drc-extra), and power
# in an idle stretch of the idle_gap run, with both clocks running and no sample in flight (make power-idle)
include = "signoff/sunbird_ric.limits.toml"
name = "sunbird_ric-extra"
design = "design.json"

[vars]
layout = "build/flow"
cell_liberty = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/synth/sunbird_ric.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The standard cells' Liberty that sign-off times with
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

[[mode]]
name = "func"
sdc = ["flow/sunbird_ric_func.sdc"]
vars = { CORE_PERIOD = "7.1428" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; in the RTL scan_in is unread and scan_out is tied low"

# The idle_gap run prints its idle stretch as figures at its own period: 2,450 cycles from cycle 7,528, after
# every unit has flushed and closed its clock gate, with no beat and no APB transfer inside, which the run checks.
[power]
workload = "test=idle_gap"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

[decks]
extra_rules = true

# GOALS
[[goal]]
figure = "power_mw"                 # idle power at 140 MHz, in the idle run of make power-idle-140 (release 2.1: 5.56)
max = 4.95
