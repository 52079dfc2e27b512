# -----------------------------------------------------------------------------
# audit.tcl : constraint, macro and supply checks on a stage database
# -----------------------------------------------------------------------------
source flow/common.tcl
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $build_dir/$::env(FLOW_ODB)
set mode $::env(FLOW_MODE)
set failures {}

# Constraints
# A name that matches nothing leaves a warning and no error, so the reading
# is captured and searched.
tee -variable sdc_log -quiet [list read_sdc constraints/$mode.sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "$mode: $line"
  }
}

# Timer checks
# A forwarded clock leaves through its port as a clock, not as data, so the
# ports that are clock sources are not counted as unconstrained outputs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable setup_log -quiet {check_setup -verbose}
set warning ""
set items 0
foreach line [concat [split [string trim $setup_log] "\n"] [list "Warning: end"]] {
  if {[string match Warning* $line]} {
    if {$warning ne "" && $items == 0} {
      lappend failures "$mode: $warning"
    }
    set warning $line
    set items 0
  } elseif {$warning ne ""} {
    incr items
    if {[string trim $line] ni $clock_ports} {
      lappend failures "$mode: $warning [string trim $line]"
    }
  }
}

# Macros and supplies are judged once, with the mission SDC.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [ord::microns_to_dbu 0.48]
  set row_height [ord::microns_to_dbu 3.78]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 12} {
    lappend failures "macros: [llength $macros] SRAMs, 12 expected"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macros: $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macros: $name in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macros: $name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height ||
        [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macros: $name off the site, row or manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] &&
          [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
        lappend failures "macros: $name overlaps [$other getName]"
      }
    }
  }

  # Supplies
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  # Cells are not on their rows before legalisation, so the grid is checked
  # without them here and in full after detailed placement.
  foreach net_name {VDD VSS} {
    tee -variable grid_log -quiet [list check_power_grid -net $net_name -floorplanning]
    if {![string match "*All shapes on net $net_name are connected*" $grid_log]} {
      lappend failures "supply: $net_name grid not connected"
    }
  }
}

foreach failure $failures {
  puts "audit: $failure"
}
if {[llength $failures] > 0} {
  puts "audit: FAIL ($mode, [llength $failures] findings)"
  exit 1
}
puts "audit: pass ($mode)"
