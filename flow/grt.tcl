source flow/corners.tcl
read_db $out/grt_hold.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Slew once more after the hold repair, with the coupled capacitance. The hold cells lengthen nets that
# repair_design had already mended: after grt_hold.tcl 22 pins were over the limit on the platform's
# figures and 237 with the coupled capacitance, the worst the staging unit's write data into its SRAMs
# (BUFx2 drivers of u_staging.bank_wdata, fan-out 2, 610 ps). Setup and hold are repaired again on
# the same figures where the larger drivers moved them.
if {![info exists ::env(FLOW_GRT_REPAIR)] || $::env(FLOW_GRT_REPAIR)} {
  source flow/coupled_rc.tcl
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -max_utilization 70
  unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  repair_timing -hold -hold_margin 15 -max_utilization 70
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/grt_congestion_slew.rpt
  source $platform/setRC.tcl
}

# antenna diodes where the global route leaves long wires on thin layers
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $out/grt_antennas.txt
global_connect

write_db $out/grt.odb
write_guides $out/grt.guide

estimate_parasitics -global_routing
set stage grt
source flow/report.tcl
report_clock_skew -digits 1 > $out/grt_skew.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the same figures with the coupled capacitance, which the routed database is expected to approach
source flow/coupled_rc.tcl
estimate_parasitics -global_routing
puts [format "grt coupled: setup wns %.1f ps, hold wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/grt_electrical_coupled.txt
