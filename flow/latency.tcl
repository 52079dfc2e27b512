# -----------------------------------------------------------------------------
# latency.tcl : clock latency by clock, registers and SRAMs
# -----------------------------------------------------------------------------
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max([llength $values], 1)}]
}

# Latency of every register clock pin, slow corner, by clock
proc register_latencies {} {
  set latencies [dict create]
  set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
  foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival ne "" && [llength $clocks] > 0} {
      dict lappend latencies [get_property [lindex $clocks 0] full_name] $arrival
    }
  }
  return $latencies
}

proc sram_clock_pins {} {
  return [get_pins -quiet -of_objects [get_cells -filter "is_memory" *] -filter "lib_pin_name =~ *CLK"]
}

proc report_latencies {stage} {
  dict for {clock values} [register_latencies] {
    set values [lsort -real $values]
    puts [format "latency: %s %-9s %5d registers, latency mean %.3f min %.3f max %.3f, spread %.3f ns" \
      $stage $clock [llength $values] [mean $values] [lindex $values 0] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set arrivals [lmap pin [sram_clock_pins] {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real $arrivals]
  puts [format "latency: %s SRAM clock pins %d, latency mean %.3f min %.3f max %.3f ns" $stage \
    [llength $arrivals] [mean $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
