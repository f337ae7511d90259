source flow/corners.tcl
read_db $out/place.odb
source $platform/setRC.tcl
source flow/flow_sdc.tcl
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Placement repair buffered the clock nets as if they were signals. Those buffers come out before
# the tree is built.
proc remove_buffers {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      foreach port [$output getBTerms] {
        $port connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
      break
    }
  }
  return $removed
}
set clock_drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_drivers [$inst findITerm GCLK]
  } elseif {[string match u_clock_reset.u_*_clock_mux.u_mux [$inst getName]]} {
    lappend clock_drivers [$inst findITerm Y]
  }
}
set removed 0
foreach driver $clock_drivers {
  if {[$driver getNet] ne "NULL"} {
    incr removed [remove_buffers [$driver getNet]]
  }
}
puts "cts: $removed buffers taken off the clock nets"

# test mux beside the pll output pin, just outside the keep-out
# The mux, trunk, tree and gates are SLVT cells. In LVT the registers' median arrival was 500 ps
# from the pll pin, against the 350 ps limit, and SLVT took 85 ps off.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_pin [$pll findITerm clk_out]
lassign [$pll_pin getAvgXY] found pin_x pin_y
set mux_x [expr {[$pll_box xMin] - 11.5 * $dbu}]
set mux_y [expr {$pin_y - 0.27 * $dbu}]
place_at [$block findInst u_clock_reset.u_core_clock_mux.u_mux] $mux_x $mux_y
[$block findInst u_clock_reset.u_core_clock_mux.u_mux] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_at [$block findInst u_clock_reset.u_core_clock_mux.u_select_inv] [expr {$mux_x - 2 * $dbu}] $mux_y

# SRAM clock pins wait off the tree, so that they are balanced with the registers and not on a macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pll_800m"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend sram_clocks [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back"

# trunk from the mux to the core centre, a strong buffer beside the mux and every 85 um or less
set root_net [[[$block findInst u_clock_reset.u_core_clock_mux.u_mux] findITerm Y] getNet]
set tap_net [odb::dbNet_create $block clk_core_tap]
$tap_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# the forwarded clock port on the north edge gets a branch of its own at the mux
set port_net [[$block findBTerm clk_core_out] getNet]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] clk_core_out_buffer]
place_at $port_buffer $mux_x [expr {$mux_y + 0.27 * $dbu}]
set mux_net [odb::dbNet_create $block clk_core_mux]
$mux_net setSigType CLOCK
[[$block findInst u_clock_reset.u_core_clock_mux.u_mux] findITerm Y] disconnect
[[$block findInst u_clock_reset.u_core_clock_mux.u_mux] findITerm Y] connect $mux_net
[$port_buffer findITerm A] connect $mux_net
[$port_buffer findITerm Y] connect $port_net
set root_net $mux_net

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set north [expr {$centre_y - $mux_y}]
set west [expr {$mux_x - $centre_x}]
set length [expr {$north + $west}]
set stages [expr {int(ceil($length / (85.0 * $dbu)))}]
set trunk_nets [list $root_net]
set previous $root_net
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= $north} {
    set x $mux_x
    set y [expr {$mux_y + $distance}]
  } else {
    set x [expr {$mux_x - ($distance - $north)}]
    set y $centre_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$stage]
  place_at $buffer $x $y
  [$buffer findITerm A] connect $previous
  if {$stage == $stages} {
    set previous $tap_net
  } else {
    set previous [odb::dbNet_create $block clk_core_trunk_net_$stage]
    $previous setSigType CLOCK
    lappend trunk_nets $previous
  }
  [$buffer findITerm Y] connect $previous
}
puts [format "cts: trunk of %d buffers over %.0f um" [expr {$stages + 1}] [expr {$length / $dbu}]]

# double spacing on the trunk, and double width on M6 and M7
# A doubled width on M4 breaks M4.W.3 (no even multiple of the minimum width), as pass-1's GDS showed.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_trunk_* [$inst getName]] || [string match u_clock_reset.u_*_clock_mux.* [$inst getName]]
      || [$inst getName] eq "clk_core_out_buffer"} {
    $inst setPlacementStatus FIRM
  }
}

# Every clock gate drives its registers itself, as an SLVT cell sized for its load. A gate whose registers
# are many or spread out is cloned, one copy for each compact group of up to 16 of them, split at the
# median across the longer side until each group spans 30 um or less. A tree of its own would add three
# buffer levels to its registers and nothing to the others.
proc size_gate {inst loads} {
  set drive [expr {$loads <= 6 ? 2 : ($loads <= 12 ? 3 : 4)}]
  regsub {ICGx[0-9]+_ASAP7_75t_[A-Z]+} [[$inst getMaster] getName] ICGx${drive}_ASAP7_75t_SL master
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc split_loads {loads {count 16} {span 30}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap entry $loads {lindex $entry 0}]
  set ys [lmap entry $loads {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $count && $width + $height <= $span * $dbu} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_loads [lrange $sorted $half end] $count $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set clones 0
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {![llength $loads]} {
    continue
  }

  # the first group stays on the gate, the others move to clones with the same inputs
  set index 0
  foreach group [split_loads $loads] {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $gated
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    place_at $gate [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    size_gate $gate [llength $group]
    incr index
  }
}
detailed_placement
puts "cts: [llength $gates] clock gates, $clones clones for gates of many or spread registers"

# Core clock tree of our own, in SLVT cells. The clock gates, and one buffer for each compact group
# of ungated registers, form the leaf level. Above it, a buffer at the centre of each group of
# drivers, level by level, until the trunk's tap drives three or fewer. Every sink sits behind the
# same number of stages. The tree builder's binary tree put ten stages below the tap, and its
# sinks' arrivals spread over 490 ps.
proc partition {entries parts} {
  if {$parts <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set left [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($left) / $parts))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [partition [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

proc clock_master {load {smallest 0}} {
  set index 0
  foreach {limit master} {12 BUFx4_ASAP7_75t_SL 20 BUFx6f_ASAP7_75t_SL 28 BUFx8_ASAP7_75t_SL 45 BUFx12f_ASAP7_75t_SL
      60 BUFx16f_ASAP7_75t_SL 1e9 BUFx24_ASAP7_75t_SL} {
    if {$load <= $limit && $index >= $smallest} {
      return $master
    }
    incr index
  }
}

# one buffer for each group, at its centre and sized for its pins and a star of wires
proc drive_groups {groups level prefix {smallest 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set wire 0.0
    foreach entry $group {
      set wire [expr {$wire + abs([lindex $entry 0] - $centre_x) + abs([lindex $entry 1] - $centre_y)}]
    }
    set load [expr {[llength $group] * 1.0 + 0.15 * $wire / $dbu}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [clock_master $load $smallest]] "${prefix}_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    place_at $inst $centre_x $centre_y
    lappend inputs [list $centre_x $centre_y [$inst findITerm A]]
    incr index
  }
  return $inputs
}

# A gate that drives other gates joins one level up, so that its delay stands for a buffer's.
set gate_inputs {}
set upper_inputs {}
set leaf_sinks {}
foreach iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_sinks [list $x $y $iterm]
    continue
  }
  set upper 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
      set upper 1
    }
  }
  if {$upper} {
    lappend upper_inputs [list $x $y $iterm]
  } else {
    lappend gate_inputs [list $x $y $iterm]
  }
}
# Each SRAM gets a buffer of its own at its clock pins, which joins one level up, since its pins
# load it more than a group of registers does.
set sram_groups [dict create]
foreach entry $sram_clocks {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found x y
  dict lappend sram_groups [[$pin getInst] getName] [list $x $y $pin]
}
set drivers [concat $gate_inputs [drive_groups [split_loads $leaf_sinks 16 30] 0 clk_core_leaf]]
lappend upper_inputs {*}[drive_groups [dict values $sram_groups] 0 clk_core_sram]
puts "cts: [llength $gate_inputs] clock gates and [expr {[llength $drivers] - [llength $gate_inputs]}] leaf buffers for [llength $leaf_sinks] ungated registers"
# fanout and smallest buffer for each level, the upper levels strong for their long wires
set level 1
foreach {fanout smallest} {16 2 8 3 6 4 4 5} {
  set drivers [drive_groups [partition $drivers [expr {int(ceil([llength $drivers] / double($fanout)))}]] $level clk_core_tree $smallest]
  puts "cts: level $level of [llength $drivers] buffers"
  if {$level == 1} {
    set drivers [concat $drivers $upper_inputs]
  }
  incr level
  if {[llength $drivers] <= 3} {
    break
  }
}
foreach entry $drivers {
  [lindex $entry 2] connect $tap_net
}
detailed_placement

# Each driver on a level-2 net whose registers see the clock early gets delay buffers at its input,
# one for each 18 ps of lead over the 98th percentile, over three rounds.
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set result [dict create]
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set drivers {}
  foreach net [$block getNets] {
    if {![string match clk_core_tree_2_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      while {[string match clk_core_delay_* [$inst getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            set inst [$load getInst]
          }
        }
      }
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set sum 0.0
    set count 0
    set stack [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master] || [string match BUF* $master]} {
          set output [[$load findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend stack $output
          }
          continue
        }
        set key "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
        if {![dict exists $arrivals $key]} {
          continue
        }
        set arrival [dict get $arrivals $key]
        if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
    if {$count} {
      dict set result [$inst getName] [expr {$sum / $count}]
    }
  }
  return $result
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means [leaf_arrivals]
  set values [lsort -real [dict values $means]]
  set target [lindex $values [expr {int(0.98 * [llength $values])}]]
  puts [format "cts: balance round %d, group means from %.1f to %.1f ps, target %.1f" $round [lindex $values 0] [lindex $values end] $target]
  set added 0
  dict for {name mean} $means {
    set count [expr {int(($target - $mean) / 18.0)}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clk_core_delay_$delays]
      set output [odb::dbNet_create $block clk_core_delay_net_$delays]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      place_at $buffer [expr {$x - 1.0 * $dbu}] $y
      incr delays
      incr added
    }
  }
  puts "cts: $added delay buffers"
  if {!$added} {
    break
  }
  detailed_placement
}

# the refclk domain gets a tree from the tree builder
set ref_net [[[$block findInst u_clock_reset.u_ref_clock_mux.u_mux] findITerm Y] getNet]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [$ref_net getName] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L

# In test mode both domains run on test_clk, and the refclk tree is shorter than the core tree by
# the trunk and a few levels, so capture paths between the domains missed hold by 220 ps in pass-1.
# Buffers at the root of the refclk tree bring its mean arrival to the core tree's, less the pll's
# source latency, which test_clk does not pass.
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set ref_mux_out [[$block findInst u_clock_reset.u_ref_clock_mux.u_mux] findITerm Y]
lassign [$ref_mux_out getAvgXY] found ref_x ref_y
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk_core] - 60.0 - [mean_arrival refclk]}]
  puts [format "cts: refclk tree %.1f ps ahead of the core tree in test mode" $gap]
  set add [expr {int($gap / 30.0)}]
  if {$add < 1} {
    break
  }
  for {set index 0} {$index < $add} {incr index} {
    set net [$ref_mux_out getNet]
    set buffer [odb::dbInst_create $block $delay_master clk_ref_delay_$delay_count]
    set output [odb::dbNet_create $block clk_ref_delay_net_$delay_count]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer [expr {$ref_x - 2 * $dbu}] [expr {$ref_y + $delay_count * 0.27 * $dbu}]
    incr delay_count
  }
}
detailed_placement

check_placement -verbose
global_connect

write_db $out/cts.odb

# insertion and skew with placement parasitics, after the SDC is read again for the built tree
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/cts_skew.txt
report_clock_latency -digits 1 > $out/cts_latency.txt
exec cat $out/cts_skew.txt
