set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_lef views/pll_800m.lef
source flow/common.tcl

read_verilog $out/synth.v
link_design yangtze_psr

# Outline at 3:2 for 52% of the routed area of the first full pass (47,554 um2 of instances, fill and
# decap aside), fixed at RTL freeze. With the core margins the core width is 1.5 times its height plus
# 1.836 um, so the height solves 1.5 h^2 + 1.836 h = 47,554 / 0.52 and is rounded to whole rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed_area 47554.0
set core_area [expr {$routed_area / 0.52}]
set site_w 0.054
set row_h 0.270
set margin_x 1.512
set margin_y 1.620
set slope [expr {1.5 * 2 * $margin_y - 2 * $margin_x}]
set core_h [expr {$row_h * round((-$slope + sqrt($slope * $slope + 6.0 * $core_area)) / 3.0 / $row_h)}]
set die_h [expr {$core_h + 2 * $margin_y}]
set die_w [expr {1.5 * $die_h}]
set core_w [expr {$site_w * floor(($die_w - 2 * $margin_x) / $site_w + 1e-6)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# signal routing on M2 to M7, M8 and M9 for the supplies only
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# ports reached backwards from a pin through at most depth cells
proc fanin_ports {iterm depth} {
  set ports {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $ports
  }
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$depth == 0} {
    return $ports
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
        lappend ports {*}[fanin_ports $input [expr {$depth - 1}]]
      }
    }
  }
  return $ports
}

proc place {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# west third: context banks in two rows of four, pairs facing across two channels
# a channel must hold one M9 strap of each net beside the row halos
set edge_strip 10.0
set channel 14.0
lassign [size_of fakeram_256x128] bank_w bank_h
set row_y0 [expr {($core_y0 + $core_y1) / 2 - $bank_h - 3.0}]
set row_y [list $row_y0 [expr {$row_y0 + 6.0 + $bank_h}]]
set column_x {}
set x [expr {$core_x0 + $edge_strip}]
foreach orient {MY R0 MY R0} gap [list $channel 1.0 $channel 1.0] {
  lappend column_x [list $x $orient]
  set x [expr {$x + $bank_w + $gap}]
}
set context_east [expr {$x - 1.0}]
foreach name [macros_of fakeram_256x128] index {0 1 2 3 4 5 6 7} {
  lassign [lindex $column_x [expr {$index % 4}]] x orient
  place $name $x [lindex $row_y [expr {$index / 4}]] $orient
}

# deficit memory upright east of the banks, the bitmap below it, both facing the arbiter
lassign [size_of fakeram7_2048x39] deficit_w deficit_h
lassign [size_of fakeregfile_64x64] bitmap_w bitmap_h
set arbiter_x [expr {$context_east + 1.0 + $deficit_w}]
place [macros_of fakeram7_2048x39] [expr {$arbiter_x - $deficit_w}] [expr {$core_y1 - 8.0 - $deficit_h}] MY
place [macros_of fakeregfile_64x64] [expr {$arbiter_x - $bitmap_w}] [expr {$core_y0 + 6.0}] MY

# centre: staging columns on both sides of the bus channel, lane 0 to the west
set arbiter_channel 12.0
set bus_channel 20.0
lassign [size_of fakeram7_64x256] staging_w staging_h
set spine_x [expr {max(($core_x0 + $core_x1) / 2, $arbiter_x + $arbiter_channel + $staging_w + $bus_channel / 2)}]
set spine_x0 [expr {$spine_x - $bus_channel / 2 - $staging_w}]
set staging {}
foreach name [macros_of fakeram7_64x256] {
  set inst [$block findInst $name]
  set lowest 512
  foreach port [fanin_ports [$inst findITerm {wd_in[0]}] 4] {
    if {[regexp {^pb_rsp_data\[(\d+)\]$} $port -> bit]} {
      set lowest [expr {min($lowest, $bit)}]
    }
  }
  lappend staging [list $name $lowest]
}
set level {0 0}
foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $staging]] {
  lassign $entry name lowest
  set lane [expr {$lowest < 256 ? 0 : 1}]
  if {$lowest == 512} {
    set lane [expr {[lindex $level 0] <= [lindex $level 1] ? 0 : 1}]
  }
  set y [expr {$core_y0 + 20.0 + [lindex $level $lane] * ($staging_h + 1.0)}]
  if {$lane == 0} {
    place $name $spine_x0 $y MY
  } else {
    place $name [expr {$spine_x + $bus_channel / 2}] $y R0
  }
  lset level $lane [expr {[lindex $level $lane] + 1}]
}
set spine_x1 [expr {$spine_x + $bus_channel / 2 + $staging_w}]

# east third: tag table in the north-east in two facing pairs, the completion logic between them
lassign [size_of fakeram_256x64] tag_w tag_h
set tag_x1 [expr {$core_x1 - 10.0 - $tag_w}]
set tag_x0 [expr {$tag_x1 - $channel - $tag_w}]
set tag_y1 [expr {$core_y1 - 8.0 - $tag_h}]
set tag_y0 [expr {$tag_y1 - 1.0 - $tag_h}]
foreach name [macros_of fakeram_256x64] x [list $tag_x0 $tag_x1 $tag_x0 $tag_x1] y [list $tag_y1 $tag_y1 $tag_y0 $tag_y0] \
  orient {MY R0 MY R0} {
  place $name $x $y $orient
}

# stream counts face each other across the allocator
lassign [size_of fakeregfile_128x64] stream_w stream_h
set allocator_x [expr {($spine_x1 + $core_x1) / 2}]
set stream_y [expr {$tag_y0 - 14.0 - $stream_h}]
lassign [macros_of fakeregfile_128x64] low high
place $low [expr {$allocator_x - 12.0 - $stream_w}] $stream_y MY
place $high [expr {$allocator_x + 12.0}] $stream_y R0

# pll in the south-east corner, pins west
lassign [size_of pll_800m] pll_w pll_h
place u_pll [expr {$core_x1 - $pll_w}] $core_y0 R0
set pll_box [[$block findInst u_pll] getBBox]
set pll_x [expr {[$pll_box xMin] / double($dbu)}]
set pll_y [expr {[$pll_box yMin] / double($dbu)}]

# pll keep-out and routing blockage
set keepout 10.0
set keepout_x [expr {$pll_x - $keepout}]
set keepout_y [expr {$pll_y + $pll_h + $keepout}]
odb::dbBlockage_create $block [expr {round($keepout_x * $dbu)}] [$core yMin] [$core xMax] [expr {round($keepout_y * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($pll_x * $dbu)}] [expr {round($pll_y * $dbu)}] \
    [expr {round(($pll_x + $pll_w) * $dbu)}] [expr {round(($pll_y + $pll_h) * $dbu)}]
}

# rows stop short of the keep-out, so that no tap or filler lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_y * $dbu) || [$box xMax] <= round($keepout_x * $dbu)} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {(round($keepout_x * $dbu) - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# pins by interface in bit order
proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# The row starts on a track of its layer, and the pitch is three tracks, so that every pin is
# crossed by a track. The router cannot reach a pin between two tracks.
proc place_row {pins edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer [expr {$edge in {north south} ? "M5" : "M4"}]]
  set grid [$block findTrackGrid $layer]
  lassign [expr {$edge in {north south} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set position [expr {($origin + round(($start * $dbu - $origin) / $step) * $step) / double($dbu)}]
  # pin centres 0.15 um inside the edge, so each 0.3 um pin lies wholly inside the die for the router
  foreach pin $pins {
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $position [expr {[$die yMax] / double($dbu) - 0.15}]] -pin_size {0.024 0.3} }
      south { place_pin -pin_name $pin -layer M5 -location [list $position 0.15] -pin_size {0.024 0.3} }
      west  { place_pin -pin_name $pin -layer M4 -location [list 0.15 $position] -pin_size {0.3 0.024} }
      east  { place_pin -pin_name $pin -layer M4 -location [list [expr {[$die xMax] / double($dbu) - 0.15}] $position] -pin_size {0.3 0.024} }
    }
    set position [expr {$position + $pitch}]
  }
}

set pitch 0.144
set header [bus {cxl_hdr[*]}]
set data [bus {cxl_data[*]}]
set half [expr {[llength $data] / 2}]
set north [concat [lrange $header 0 47] cxl_hdr_valid cxl_hdr_ready [lrange $header 48 end] \
  [lrange $data 0 [expr {$half - 1}]] cxl_data_valid cxl_data_ready cxl_data_last [lrange $data $half end] \
  cxl_cpl_valid cxl_cpl_ready [bus {cxl_cpl_tag[*]}] [bus {cxl_cpl_status[*]}] clk_core_out core_reset]
place_row $north north [expr {$spine_x - $pitch * [llength $north] / 2}] $pitch

set south [concat pb_req_valid pb_req_ready [bus {pb_req_queue[*]}] [bus {pb_req_offset[*]}] [bus {pb_req_beats[*]}] \
  pb_rsp_valid [bus {pb_rsp_data[*]}]]
place_row $south south [expr {$spine_x - $pitch * [llength $south] / 2}] $pitch

set west [concat qm_db_valid qm_db_ready [bus {qm_db_data[*]}] qm_head_valid qm_head_ready [bus {qm_head_data[*]}]]
place_row $west west [expr {($core_y0 + $core_y1) / 2 - $pitch * [llength $west] / 2}] $pitch
set test [concat rst_n ref_rst_n test_mode scan_en [bus {scan_in[*]}] [bus {scan_out[*]}]]
place_row $test west [expr {$core_y0 + 30.0}] $pitch

set east [concat refclk test_clk reg_req reg_ack reg_write [bus {reg_addr[*]}] [bus {reg_wdata[*]}] [bus {reg_rdata[*]}]]
place_row $east east [expr {$keepout_y + 4.0}] $pitch

# taps, with short rows cut beside the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $out/floorplan.odb
