source flow/corners.tcl
read_db $out/grt_setup.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

# Signal routing on M2 to M7, clocks on M6 and M7, a quarter of each layer kept for the detailed router.
# Within M4 to M7 the router put the trunk on M4 and M5, and the latest register came 98 ps later (clock-3).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
# the setup repair's cells legalised before the route is rebuilt
detailed_placement
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

# cells repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Hold repair on global route parasitics at the fast corner. FLOW_GRT_REPAIR=0 leaves it out.
# Pass-7 repaired hold to +6.7 ps here with a 10 ps margin and its routed database read -14.6 ps, the
# loss being at a few tens of endpoints between registers (g_slot to g_group, cross_blocked to
# op_blocked) and at scan-in pins. Direct scan links sit at 15 to 20 ps of hold slack (21,273 scan-in
# pins below 20 ps, 2,435 below 15 ps on post_cts's global route), so a uniform margin above 15 ps
# buffers nearly every link. Hold is therefore repaired three times:
#  - platform RC, 15 ps margin, every endpoint;
#  - platform RC, 20 ps margin, the scan-in pins set aside for this pass only;
#  - the coupled capacitance of flow/coupled_rc.tcl, 15 ps margin, every endpoint, for the paths whose
#    clock skew grows with the wire capacitance of the clock tree (129 endpoints on post_cts's global
#    route pass 10 ps on the platform's figures and fall below it with the coupled ones).
# Setup is then repaired again with the coupled capacitance, as grt_setup.tcl repaired it.
if {![info exists ::env(FLOW_GRT_REPAIR)] || $::env(FLOW_GRT_REPAIR)} {
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 15 -max_utilization 70
  # The false path steers this repair only; it is removed before anything is written.
  set scan_in_pins [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_in_pins
  repair_timing -hold -hold_margin 20 -max_utilization 70
  unset_path_exceptions -hold -to $scan_in_pins
  source flow/coupled_rc.tcl
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 15 -max_utilization 70
  repair_timing -setup -setup_margin 0 -max_utilization 70
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt
  source $platform/setRC.tcl
}

write_db $out/grt_hold.odb
