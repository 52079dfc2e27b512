# -----------------------------------------------------------------------------
# clock_report.tcl : utilisation, clock skew and insertion delay
# -----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_2p_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set utilisation_limit [expr {double($::env(CLOCK_UTILISATION_PCT))}]
set skew_limit        [expr {double($::env(CLOCK_MAX_SKEW_NS))}]
set insertion_limit   [expr {double($::env(CLOCK_MAX_INSERTION_NS))}]
set lead_target       [expr {double($::env(CLOCK_SRAM_LEAD_NS))}]
set lead_tolerance    [expr {double($::env(CLOCK_SRAM_LEAD_TOLERANCE_NS))}]
set fanout_limit      $::env(CLOCK_MAX_FANOUT)
set misses 0
set windows [dict create]

proc miss {text} {
  incr ::misses
  puts "clock_report: miss: $text"
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

# Slow corner views
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_2p_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Utilisation
# ---------------------------------------------------------------------------
# Standard cells, taps and macros over the core; filler cells do not count.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "clock_report: utilisation %.2f%% (limit %.0f%%)" $utilisation $utilisation_limit]
if {$utilisation > $utilisation_limit} {
  miss [format "utilisation %.2f%% above %.0f%%" $utilisation $utilisation_limit]
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# A net that drives many clock sinks directly means that no tree was built.
proc largest_fanout {pins} {
  set largest 0
  set worst ""
  foreach pin $pins {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set fanout [llength [[$iterm getNet] getITerms]]
    if {$fanout > $largest} {
      set largest $fanout
      set worst [[$iterm getNet] getName]
    }
  }
  return [list $largest $worst]
}

set sram_pins [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "direction == input && is_clock"]

# Clock sources
# SRAM clock pins are judged by their lead, not as register sinks. A
# register that makes a generated clock, such as the dclk_div divider, is
# clocked early on purpose so that its clock's registers land on clk's mean.
# It is a root of that tree, not one of clk's sinks, so it is left out.
set sources [dict create]
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $register_cells [get_full_name $cell]]} {
      dict set sources [get_full_name $cell] $clock
    }
  }
}
foreach cell [dict keys $sources] {
  puts "clock_report: $cell makes clock [get_name [dict get $sources $cell]] and is left out of its own clock's sinks"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_memory] && ![dict exists $sources [get_full_name $cell]]} {
      lappend registers $pin
    }
  }
  set memories {}
  foreach pin $sram_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $name} {
        lappend memories $pin
      }
    }
  }
  if {[llength $registers] == 0 && [llength $memories] == 0} {
    puts "clock_report: $name has no register or SRAM clock pin"
    continue
  }

  set register_arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set sram_arrivals [lsort -real [lmap pin $memories {get_property $pin arrival_max_rise}]]
  set all_arrivals [lsort -real [concat $register_arrivals $sram_arrivals]]
  if {[llength $register_arrivals] == 0} {
    miss "$name reaches no register"
    continue
  }

  set earliest [lindex $register_arrivals 0]
  set latest [lindex $register_arrivals end]
  set skew [expr {$latest - $earliest}]
  set register_mean [mean $register_arrivals]
  dict set windows $name [list $earliest $latest $register_mean [get_property $clock is_generated]]
  puts [format "clock_report: %-9s %5d registers, insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
    $name [llength $register_arrivals] $register_mean $earliest $latest $skew]
  puts [format "clock_report: %-9s %5d sinks, SRAM clock pins included, spread %.3f ns" \
    $name [llength $all_arrivals] [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]

  lassign [largest_fanout [concat $registers $memories]] fanout net
  puts "clock_report: $name largest sink net fanout $fanout ($net)"
  if {$fanout > $fanout_limit} {
    miss "$name has no clock tree: net $net drives $fanout pins (limit $fanout_limit)"
  }
  if {$skew > $skew_limit} {
    miss [format "%s register skew %.3f ns above %.3f ns" $name $skew $skew_limit]
    set ranked [lsort -real -index 1 [lmap pin $registers {list [get_full_name $pin] [get_property $pin arrival_max_rise]}]]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
      puts [format "clock_report: %-9s %.3f ns at %s" $name [lindex $entry 1] [lindex $entry 0]]
    }
  }
  # A divided clock's insertion counts from the clk pad through its divider,
  # so only clocks that enter at a port are held to the insertion limit.
  if {[get_property $clock is_generated]} {
    puts "clock_report: $name is generated, insertion counted from its master's port and not judged"
  } elseif {$latest > $insertion_limit} {
    miss [format "%s insertion delay %.3f ns above %.3f ns" $name $latest $insertion_limit]
  }

  # SRAM clock tap
  if {[llength $sram_arrivals] > 0} {
    set lead [expr {$register_mean - [mean $sram_arrivals]}]
    puts [format "clock_report: %-9s %5d SRAM clock pins, arrival mean %.3f min %.3f max %.3f ns, lead %.3f ns" \
      $name [llength $sram_arrivals] [mean $sram_arrivals] [lindex $sram_arrivals 0] \
      [lindex $sram_arrivals end] $lead]
    if {abs($lead - $lead_target) > $lead_tolerance} {
      miss [format "%s SRAM clock pins lead the registers by %.3f ns, outside %.2f +/- %.2f ns" \
        $name $lead $lead_target $lead_tolerance]
    }
  }
}

# Divided clocks against clk
# Paths from clk into a clock divided from it are checked for hold at the
# same clk edge, so the divided clock's registers are held to the clk
# registers' window by their mean (specification, clock tree budgets).
if {![dict exists $windows clk]} {
  miss "clk has no registers"
} else {
  lassign [dict get $windows clk] clk_earliest clk_latest clk_mean
  dict for {name window} $windows {
    lassign $window earliest latest register_mean generated
    if {!$generated} {
      continue
    }
    puts [format "clock_report: %-9s register mean %.3f ns, %+.3f ns from the clk mean, clk window %.3f to %.3f ns" \
      $name $register_mean [expr {$register_mean - $clk_mean}] $clk_earliest $clk_latest]
    if {$register_mean < $clk_earliest || $register_mean > $clk_latest} {
      miss [format "%s register mean %.3f ns outside the clk window %.3f to %.3f ns" \
        $name $register_mean $clk_earliest $clk_latest]
    }
  }
}

if {$misses > 0} {
  puts "clock_report: FAIL, $misses misses in $::env(CLOCK_DB)"
  exit 1
}
puts "clock_report: PASS, $::env(CLOCK_DB)"
