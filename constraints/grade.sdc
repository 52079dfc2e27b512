# -----------------------------------------------------------------------------
# grade.sdc : clk period and crossing bound of the speed grade
# -----------------------------------------------------------------------------

# The sign-off modes and the flow set PERIOD and CROSSING_BOUND, as Tcl or
# environment variables, so that both grades read the same constraints.
foreach name {PERIOD CROSSING_BOUND} {
  if {[info exists ::$name]} {
    set grade($name) [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set grade($name) $::env($name)
  } else {
    error "grade.sdc: $name is not set"
  }
}

set core_period    $grade(PERIOD)
set crossing_bound $grade(CROSSING_BOUND)
