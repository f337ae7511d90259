source flow/common.tcl
read_db $out/stitch.odb
source $platform/setRC.tcl
source flow/flow_sdc.tcl

# cells repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# a buffer between every input port and its loads, the clock ports included, which buffer_ports passes over
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port {refclk test_clk} {
  insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# An output port whose net also feeds logic inside (pb_req_beats into u_staging.sent_beats) gets a
# buffer of its own beside the pin, so that the port meets no register. The tree stage buffers
# clk_core_out.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getName] eq "clk_core_out" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master output_port_buffer_$port_index]
  set output [odb::dbNet_create $block output_port_net_$port_index]
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "place: output buffer on [$bterm getName]"
  incr port_index
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# setup repair on the placed database
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 70
detailed_placement
check_placement -verbose

# supplies of the new buffers
global_connect

write_db $out/place.odb

estimate_parasitics -placement
set stage place
source flow/report.tcl
