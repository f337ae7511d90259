# Hold slack at FF on a database's global route, under the platform's layer RC and under the coupled
# capacitance of flow/coupled_rc.tcl, counted below each figure for scan-in pins and the rest, with the
# endpoints that lose most. Run with the flow's environment and DB=<database>, for example
#   DB=build/flow/post_cts.odb FLOW_HOME=... FLOW_OUT=build/flow FLOW_LIBS=build/flow/lib openroad -exit scripts/hold_rc.tcl
source flow/corners.tcl
read_db $::env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_thread_count 4
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_placement
pin_access
global_route -congestion_iterations 100
set pins [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]]
proc collect {pins} {
  set result {}
  foreach pin $pins {
    set ps [get_property $pin slack_min]
    if {$ps eq "" || $ps eq "INF" || $ps > 1e6} { continue }
    dict set result [get_full_name $pin] $ps
  }
  return $result
}
proc hist {label slacks} {
  foreach b {0 5 10 15 20 25 30} {
    set si 0; set other 0
    dict for {name ps} $slacks {
      if {$ps < $b} { if {[string match */SI $name]} { incr si } else { incr other } }
    }
    puts [format "%s: hold slack below %2d ps: %6d scan-in pins, %6d other endpoints" $label $b $si $other]
  }
}
estimate_parasitics -global_routing
set base [collect $pins]
hist platform $base
source flow/coupled_rc.tcl
estimate_parasitics -global_routing
set coupled [collect $pins]
hist coupled $coupled
set losses {}
dict for {name ps} $base {
  if {[dict exists $coupled $name]} {
    lappend losses [list [expr {$ps - [dict get $coupled $name]}] $name $ps [dict get $coupled $name]]
  }
}
set losses [lsort -real -decreasing -index 0 $losses]
foreach b {0 5 10 15 20} {
  set n 0
  foreach l $losses { if {[lindex $l 0] > $b} { incr n } }
  puts [format "loss over %2d ps: %d endpoints" $b $n]
}
foreach l [lrange $losses 0 14] { puts [format "loss %.1f ps: %s (%.1f to %.1f)" {*}$l] }
# where coupled slack is below 10 ps
set n 0
foreach l $losses { if {[lindex $l 3] < 10 && [lindex $l 2] >= 10} { incr n } }
puts "endpoints at or over 10 ps on the platform's RC and below 10 ps with coupled capacitance: $n"
