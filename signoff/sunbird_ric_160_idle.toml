# The 160 MHz grade's idle power, beside sign-off, on the same layout: power in an idle stretch of the idle_gap
# run at 6.25 ns, with both clocks running and no sample in flight (make power-idle-160). It includes the same
# locked limits as every configuration of the block. DRC with the extra rules is the 140 MHz extra
# configuration's, since the GDS is one.
include = "signoff/sunbird_ric.limits.toml"
name = "sunbird_ric-160-idle"
design = "design_160.json"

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
vars = { CORE_PERIOD = "6.25" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; in the RTL scan_in is unread and scan_out is tied low"

# The idle_gap run prints its idle stretch as figures at its own period (57,828 to 62,447 ns at 6.25 ns), after
# every unit has flushed and closed its clock gate, with no beat and no APB transfer inside, which the run checks.
[power]
workload = "test=idle_gap"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# GOALS
[[goal]]
figure = "power_mw"                 # idle power at 160 MHz, in the idle run of make power-idle-160 (release 2.1: 6.34)
max = 5.6
