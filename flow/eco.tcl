source flow/corners.tcl
read_db $out/drt.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

# extracted parasitics of the routed database, one extraction for both corners, written by
# flow/extract.tcl in a session of its own: extraction in this session would drop the router's
# patches from the wires that this stage writes
read_spef -corner slow $out/eco_routed.spef
read_spef -corner fast $out/eco_routed.spef

# Tester inputs, held against the register that sees test_clk nearest the mean at FF as well.
# Sign-off picks the reference register of the test modes with one corner loaded. With both
# loaded, the reference of the flow's constraints saw test_clk 24.7 ps later at FF than sign-off's
# (run eco-4), so the flow read scan_in[0] to pb_req_offset[7] at +24.5 ps and sign-off at -0.1 ps.
# The earlier of the two launches binds hold.
set fast_arrivals {}
foreach pin [get_pins [all_registers -clock_pins]] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_min_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend fast_arrivals [list $pin $arrival]
  }
}
set fast_mean [expr {[tcl::mathop::+ {*}[lmap sink $fast_arrivals {lindex $sink 1}]] / [llength $fast_arrivals]}]
set fast_reference [lindex [lsort -real -index 0 [lmap sink $fast_arrivals {list [expr {abs([lindex $sink 1] - $fast_mean)}] [lindex $sink 0]}]] 0 1]
set_input_delay -clock test_clk -reference_pin $fast_reference -min 0 -add_delay $tester_inputs
puts [format "eco: tester inputs also against %s, %.1f ps at FF (mean %.1f ps)" [get_full_name $fast_reference] \
  [get_property $fast_reference arrival_min_rise] $fast_mean]

proc eco_figures {label} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup wns %.1f ps, hold wns %.1f ps, %d slew and %d capacitance violations" $label $setup $hold $slew $cap]
}
eco_figures routed

# late arrivals at register and sram clock pins of clk_core, in ps
proc eco_clock_sinks {} {
  set pins [get_pins [all_registers -clock_pins]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "pll_800m"} {
      foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [$iterm isInputSignal] && [sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  set arrivals {}
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return [lsort -real -index 1 $arrivals]
}
proc eco_skew {} {
  set arrivals [eco_clock_sinks]
  return [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
}
set skew_limit 76.0

# Nothing to mend, or FLOW_ECO=0: the routed database passes on as it is.
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [eco_skew] <= $skew_limit}]
if {$clean || ([info exists ::env(FLOW_ECO)] && !$::env(FLOW_ECO))} {
  puts "eco: routed database passed on unchanged"
  file copy -force $out/drt.odb $out/eco.odb
  exit
}

# Threshold-voltage swaps. The kit's cells of the three threshold voltages share one layout apart
# from their implant layers: the same outline, pins and obstructions in the LEF. A swap therefore
# leaves every wire and via valid, and needs no placement and no routing. Setup paths take the
# faster flavour (SLVT) on cells whose hold slack has room; hold paths take the slower flavours
# (SLVT to LVT to RVT) on cells whose setup slack has room. Clock gates and the clock tree keep
# their cells, so the tree's skew stays as built.
proc eco_vt {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
proc eco_data_insts {path_end} {
  # the cells of the data path, from the endpoint back to the launching register; the clock
  # network that the path lists after the launch clock pin is left out
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      break
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $insts $name] < 0} {
      lappend insts $name
    }
    if {[regexp {/(CLK)$} [get_full_name $pin]]} {
      break
    }
  }
  return $insts
}
proc eco_swappable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clk_core_* $name] || [string match clk_ref_* $name]} {
    return {}
  }
  return [eco_vt $master]
}
proc eco_swap {name vt} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [eco_vt [[$inst getMaster] getName]] base
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */${base}${vt}] 0]
}
proc eco_pin_slack {inst_name min_max} {
  # worst slack over the cell's output pins, in ps (the libraries' time unit)
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock skew trim. A few clock gates and leaf buffers reach their registers well ahead of the
# rest of the tree. The drivers of the registers that come more than the skew limit (76 ps, 4 ps
# inside the specification's 80) before the latest one take the next slower flavour, which
# delays only their own branch. The latest branch, which sets the insertion figure, stays as built,
# and the hold repair below sees the new arrivals.
set trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [eco_clock_sinks]
  set window [expr {[lindex $arrivals end 1] - $skew_limit}]
  set drivers [dict create]
  foreach sink $arrivals {
    lassign $sink pin arrival
    if {$arrival >= $window} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set name [get_full_name $driver]
    lassign [eco_vt [get_property $driver ref_name]] base vt
    if {$vt in {SL L} && ![string match clk_core_trunk_* $name]} {
      dict set drivers $name [list $driver ${base}[dict get {SL L L R} $vt]]
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name swap} $drivers {
    lassign $swap driver master
    replace_cell $driver [lindex [get_lib_cells */$master] 0]
  }
  incr trimmed [dict size $drivers]
  puts [format "eco skew round %d: %d clock cells to a slower flavour, skew %.1f ps" $round [dict size $drivers] [eco_skew]]
}
# the clock cells' new delays, from a full update: incremental updates after the swaps read a setup
# slack of -3116.7 ps until the next repair (run eco-4)
sta::delays_invalid
puts [format "eco: %d clock cells trimmed, skew %.1f ps over register and sram clock pins" $trimmed [eco_skew]]

set setup_margin 3e-12
set hold_margin 3e-12
set swapped_up 0
set swapped_down 0
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  # the paths' cells are read before any slack query, which may rebuild the paths that the
  # path ends point to
  set cells {}
  foreach path_end $ends {
    lappend cells [eco_data_insts $path_end]
  }
  set picked {}
  foreach names $cells {
    foreach name $names {
      set vt [eco_swappable $name]
      if {$vt eq {} || [lindex $vt 1] eq "SL" || [dict exists $picked $name]} {
        continue
      }
      # a faster cell shortens hold paths through it too: at least 8 ps of hold slack stays
      if {[eco_pin_slack $name min] < 1e12 * $hold_margin + 8} {
        continue
      }
      dict set picked $name 1
    }
  }
  if {[dict size $picked] == 0} {
    break
  }
  foreach name [dict keys $picked] {
    eco_swap $name SL
  }
  incr swapped_up [dict size $picked]
  puts [format "eco setup round %d: %d endpoints, %d cells to SLVT, setup wns %.1f ps" $round [llength $ends] \
    [dict size $picked] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
set slower {SL L L R}
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  set cells {}
  foreach path_end $ends {
    set endpoint_inst [get_full_name [[$path_end pin] instance]]
    set names {}
    foreach name [eco_data_insts $path_end] {
      if {$name ne $endpoint_inst} {
        lappend names $name
      }
    }
    lappend cells $names
  }
  set picked {}
  foreach names $cells {
    foreach name $names {
      if {[dict exists $picked $name]} {
        continue
      }
      set vt [eco_swappable $name]
      if {$vt eq {} || [lindex $vt 1] eq "R"} {
        continue
      }
      # a slower cell lengthens setup paths through it: at least 25 ps of setup slack stays
      if {[eco_pin_slack $name max] < 1e12 * $setup_margin + 25} {
        continue
      }
      dict set picked $name [dict get $slower [lindex $vt 1]]
    }
  }
  if {[dict size $picked] == 0} {
    break
  }
  dict for {name vt} $picked {
    eco_swap $name $vt
  }
  incr swapped_down [dict size $picked]
  puts [format "eco hold round %d: %d endpoints, %d cells to a slower flavour, hold wns %.1f ps, setup wns %.1f ps" \
    $round [llength $ends] [dict size $picked] [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
puts "eco: $swapped_up cells to SLVT for setup, $swapped_down cells to a slower flavour for hold"
eco_figures swapped

# FLOW_ECO=1 ends here: the swaps need no routing. FLOW_ECO=2 goes on to repair with new cells, and
# the changed nets are routed in a scratch session that holds every other net as it is
# (flow/eco_route.tcl).
if {$::env(FLOW_ECO) < 2} {
  write_db $out/eco.odb
  exit
}

# pins and places of every signal net, to find the nets whose wiring an edit breaks
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}
set before [dict create]
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# cells repair may not use, and the clock trunk stays as built
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_dont_touch [get_cells clk_core_trunk_*]

# Repair on the extracted parasitics. The global router's incremental mode keeps the guides of
# the nets that the edits leave alone.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_utilization 70 -repair_tns 100 -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin 5 -max_utilization 70
eco_figures repaired
# Cells that the repair left as they were stay where they are, so that only new and resized cells
# move and the rest of the routing stands.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets are removed, so that the detailed router routes them again from new guides.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

# New, resized and moved cells, whose pins held wiring may cover (flow/eco_def.py hold)
set channel [open $out/eco_cells.txt w]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr changed_cells
}
close $channel
puts "eco: $changed_cells new, resized or moved cells"

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
global_connect
write_db $out/eco_grt.odb
write_def $out/eco_grt.def

# what the DEF does not carry: locked cells (DEF has FIXED only) and dont-touch flags
set channel [open $out/eco_attributes.txt w]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $channel "locked [$inst getName]"
  }
  if {[$inst isDoNotTouch]} {
    puts $channel "dont_touch [$inst getName]"
  }
}
close $channel
