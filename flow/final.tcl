source flow/corners.tcl
read_db $out/eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl

# Each port's net carries the port's name. A buffer added at an output port in placement left the port
# on a new net and the port's name on the driver's side, which the netlist then joined to the port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set inner [$block findNet [$bterm getName]]
  if {$inner ne "NULL"} {
    $inner rename "[$bterm getName]_inner"
  }
  $net rename [$bterm getName]
  puts "final: net of port [$bterm getName] renamed"
}
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

# filler in every gap left in the rows, decap first, in each threshold voltage so rows of every implant fill
set fill {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
# The ECO's database is read from a DEF, which carries no global connection rules, so the supply
# pins of the filler are connected by the rules of flow/pdn.tcl given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/final.v

# parasitics of the routed wires
# The technology LEF gives the cut layers no resistance, so the extractor would see every via as a
# short. They take the platform's via figures (setRC.tcl, in kilohms there).
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# One extraction serves both corners, since the rules carry one corner. Without the read the report
# below would time the routed design with pin loads only.
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set stage final
source flow/report.tcl
report_clock_skew -digits 1 > $out/final_skew.txt
report_worst_slack -min -digits 1 > $out/final_hold.txt
report_tns -min -digits 1 >> $out/final_hold.txt
exec cat $out/final_hold.txt
