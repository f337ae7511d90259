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

proc eco_figures {label} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup wns %.1f ps, hold wns %.1f ps, %d slew and %d capacitance violations" $label $setup $hold $slew $cap]
}
eco_figures routed

# Nothing to mend, or FLOW_ECO=0: the routed database passes on as it is.
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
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

# Every scan-enable net is routed again as well. Routed on the database itself with their wires kept,
# the router stopped with DRT-1231 on the SE pins of flops that had not moved, on nets that no edit
# had touched (run patch-1).
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      odb::dbWire_destroy [$net getWire]
      incr scan_enable_nets
      break
    }
  }
}
puts "eco: $scan_enable_nets scan-enable nets to route again"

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
