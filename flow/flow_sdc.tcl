# functional constraints
utl::teeStringBegin
read_sdc constraints/yangtze_psr_func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {not found} $sdc_log]} {
  puts "flow: a constraint matches nothing"
  exit 1
}

# test controls left free, so that shift paths between the two muxed trees get hold repair too
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 38 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
# behind the test muxes only one of the two sides runs
set_clock_groups -logically_exclusive -group {clk_core clk_core_out refclk} -group test_clk
set_input_delay -clock test_clk 2000 [get_ports {test_mode scan_en}]

# With test_mode free the resets also reach every flop through the synchroniser bypass, where they
# are tester inputs on test_clk. The functional bound on them is left to sign-off.
unset_path_exceptions -from [get_ports {rst_n ref_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n ref_rst_n}]
set_input_delay -clock test_clk 2000 [get_ports {rst_n ref_rst_n}]

# The tester ports in the test modes, against the mean test_clk arrival as the test modes' constraints
# set them. Without them the flow repaired no hold at reg_rdata and reg_ack, whose registers see
# test_clk about 80 ps before the core registers (pass-5, -40.5 ps in shift at FF).
set test_edge [at_mean_arrival test_clk]
set tester_inputs [get_ports {scan_in[*] cxl_hdr_ready cxl_data_ready cxl_cpl_valid cxl_cpl_tag[*] cxl_cpl_status[*] pb_req_ready pb_rsp_valid pb_rsp_data[*] qm_db_valid qm_db_data[*] qm_head_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set tester_outputs [get_ports {scan_out[*] core_reset cxl_hdr_valid cxl_hdr[*] cxl_data_valid cxl_data[*] cxl_data_last cxl_cpl_ready pb_req_valid pb_req_queue[*] pb_req_offset[*] pb_req_beats[*] qm_db_ready qm_head_valid qm_head_data[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$test_edge -max 2500 -add_delay $tester_inputs
set_input_delay {*}$test_edge -min 0 -add_delay $tester_inputs
set_output_delay {*}$test_edge -max 2500 -add_delay $tester_outputs
set_output_delay {*}$test_edge -min 0 -add_delay $tester_outputs
