# Parasitics of a routed database, in a session of its own.
#
# extract_parasitics drops the detailed router's patch metal (the RECT shapes of the routed nets)
# from the wires of the database that it reads: pass-7's routed database held 223,263 patches and
# the database that its ECO stage wrote after extracting held none. The extraction therefore runs
# here on a copy that is read and thrown away, and the stages that write a database read its SPEF.
#
# FLOW_DB: the routed database; FLOW_SPEF: the SPEF to write.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLOW_DB)
set_thread_count $::env(FLOW_THREADS)

# The technology LEF gives the cut layers no resistance, so the extractor would see every via as a
# short. They take the platform's via figures (setRC.tcl, in kilohms there).
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
