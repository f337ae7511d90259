source flow/corners.tcl
read_db $out/post_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

# Signal routing on M2 to M7, clocks on M6 and M7, a quarter of each layer kept for the detailed router.
# Within M4 to M7 the router put the trunk on M4 and M5, and the latest register came 98 ps later (clock-3).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

# cells repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Slew and setup repair on global route parasitics at the slow corner. FLOW_GRT_REPAIR=0 leaves it
# out; its repair_design runs on one thread for about 40 minutes at this size.
if {![info exists ::env(FLOW_GRT_REPAIR)] || $::env(FLOW_GRT_REPAIR)} {
  # Slew and setup are repaired with the capacitance of a wire between two neighbours at minimum
  # spacing, as the extraction rules give it (0.267 fF/um on M6 against the platform's 0.176). With
  # the platform's figures, pass-7 left 16 pins over the slew limit here and 1,015 after the route,
  # and lost 57 ps of setup to the routed wires. Hold is repaired in the next stage (grt.tcl).
  source flow/coupled_rc.tcl
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -max_utilization 70 -repair_tns 100
}

write_db $out/grt_setup.odb
