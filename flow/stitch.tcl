source flow/common.tcl
read_db $out/gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set scan_enable [$block findNet scan_en]

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The reset synchroniser flops have an asynchronous reset, and the kit has no scan flop with one.
# Each gets a scan multiplexer in front of D, so it shifts like the others while the tester holds
# the reset pins high.
set flops {}
set muxed 0
set scan_input [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set select [new_cell INVx1_ASAP7_75t_R ${name}_scan_select $x $y]
    set mux [new_cell AO22x1_ASAP7_75t_R ${name}_scan_mux $x $y]
    set select_net [odb::dbNet_create $block ${name}_scan_select_n]
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    [$select findITerm A] connect $scan_enable
    [$select findITerm Y] connect $select_net
    [$mux findITerm A2] connect $scan_enable
    [$mux findITerm B1] connect $data
    [$mux findITerm B2] connect $select_net
    [$mux findITerm Y] connect $mux_net
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_net
    dict set scan_input $name [$mux findITerm A1]
    lappend flops $inst
    incr muxed
  }
}
puts "stitch: [llength $flops] flops, $muxed behind scan multiplexers"

proc scan_input_of {inst} {
  global scan_input
  set name [$inst getName]
  if {[dict exists $scan_input $name]} {
    return [dict get $scan_input $name]
  }
  return [$inst findITerm SI]
}

# flops clocked through the refclk test mux, found by tracing its output through the clock gates
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found {*}[clock_loads [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDFH* $master] || [string match DFFASRHQN* $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set ref_clock [[[$block findInst u_clock_reset.u_ref_clock_mux.u_mux] findITerm Y] getNet]
set ref_flops [clock_loads $ref_clock]

proc snake {entries band} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set row_entries [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set row_entries [lreverse $row_entries]
    }
    set eastward [expr {!$eastward}]
    foreach entry $row_entries {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Eight vertical strips of equal count, west to east, one chain each. Inside a strip the chain snakes
# through bands 4 um tall, south to north.
# The refclk flops close the east chain, so that the chains cross between the two test_clk trees
# once. The clock tree balances the two trees in test mode.
set band [expr {4 * $dbu}]
set placed {}
set ref_placed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  if {[$inst getName] in $ref_flops} {
    lappend ref_placed [list $x $y $inst]
  } else {
    lappend placed [list $x $y $inst]
  }
}
set placed [lsort -integer -index 0 $placed]
set total [llength $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  if {$chain == $chains - 1} {
    set length [expr {$length - [llength $ref_placed]}]
  }
  set order [snake [lrange $placed $start [expr {$start + $length - 1}]] $band]
  incr start $length
  if {$chain == $chains - 1} {
    lappend order {*}[snake $ref_placed $band]
  }

  # The east chain ends on cross_blocked, so that the one crossing into a scan output is the same
  # register in every placement and the sign-off configuration can name it.
  if {$chain == $chains - 1} {
    set index [lsearch -glob [lmap inst $order {$inst getName}] {cross_blocked*}]
    if {$index >= 0} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }

  # no synchroniser stage drives a scan output
  set tail [llength $order]
  while {[string match *sync.stage* [[lindex $order [incr tail -1]] getName]]} {}
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  lappend orders $order
}
puts "stitch: [llength $ref_placed] refclk flops close chain [expr {$chains - 1}]"

# Each scan port gets a buffer beside its pin, so that the long wire to the far end of its chain is
# an inner net that repair buffers. With the scan_out buffer beside the last flop, pass-2 left a
# 300 um port net with 2 ns of slew and missed setup on scan_out by 130 ps.
proc pin_location {port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  return [list $x $y]
}

# stitching: scan_in to the first flop, QN to the next SI, the last QN through a buffer to scan_out
set report [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set in_buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain {*}[pin_location $in_port]]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous
  foreach inst $order {
    set input [scan_input_of $inst]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $inst QN]
    puts $report "$chain [$inst getName]"
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain {*}[pin_location [$block findBTerm "scan_out\[$chain\]"]]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts "stitch: chain $chain has [llength $order] flops, last [[lindex $order end] getName]"
}
close $report

global_connect
write_db $out/stitch.odb
write_verilog $out/stitch.v
