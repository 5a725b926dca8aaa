# SPEED GRADE
# The functional clk_core period belongs to the speed grade, not to the constraints: the flow settings export
# CORE_PERIOD, and each sign-off mode sets it among its vars. Both modes read it, since the slew limit follows it.
if {[info exists ::CORE_PERIOD]} {
  set functional_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set functional_period $::env(CORE_PERIOD)
} else {
  error "CORE_PERIOD is not set: the speed grade's clk_core period in ns"
}
