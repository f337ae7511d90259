# Detailed route of the ECO's changed nets in a scratch session. Every other net is held as special
# wiring (flow/eco_def.py hold), so the router routes the changed nets around the wiring that stands
# and leaves it as it is. On the routed database itself, the router took up every net again and
# needed 40 GB (run patch-1).
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_lef views/pll_800m.lef
read_def $out/eco_hold.def
set_thread_count $::env(FLOW_THREADS)

set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_report_file $out/eco_congestion.rpt -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1 -drc_report_iter_step 10
write_def $out/eco_routed_nets.def
