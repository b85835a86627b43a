# CLOCKS
# Times are in ps and loads in fF, the units of the standard cell Liberty that is read first.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_mem -period 938 [get_ports clk_mem]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_mem}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_mem pclk}]

# MODE
# Root muxes pass the functional clocks while test_mode is low.
set_case_analysis 0 [get_ports test_mode]
# Regional gates follow their own enables while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {lnk_req_ready lnk_hreq_valid lnk_hreq_data* lnk_rsp_valid lnk_rsp_data* lnk_rsp_tag* lnk_rsp_status* lnk_hrsp_ready}]

source /opt/signoff/sdc.tcl

# LINK INTERFACES (clk_core)
set link_inputs [get_ports {lnk_req_valid lnk_req_data* lnk_hreq_ready lnk_rsp_ready lnk_hrsp_valid lnk_hrsp_tag* lnk_hrsp_has_data lnk_hrsp_data*}]
set link_outputs [get_ports {lnk_req_ready lnk_hreq_valid lnk_hreq_data* lnk_rsp_valid lnk_rsp_data* lnk_rsp_tag* lnk_rsp_status* lnk_hrsp_ready}]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 350 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 350 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# MEMORY INTERFACE (clk_mem)
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag* mem_rsp_data*}]
set memory_outputs [get_ports {mem_req_valid mem_req_data*}]
set memory [at_mean_arrival clk_mem]
set_input_delay {*}$memory -max 470 $memory_inputs
set_input_delay {*}$memory -min 0 $memory_inputs
set_output_delay {*}$memory -max 470 $memory_outputs
set_output_delay {*}$memory -min 0 $memory_outputs

# APB (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Each reset asserts asynchronously and is released through its domain's synchronizer, so
# only a one-period bound to the synchronizer is kept and the removal check is dropped.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# The request and completion FIFOs pass Gray pointers and held words between the core and
# memory clocks. Each path is bounded by one memory clock period, and hold is not checked
# across the unrelated clocks.
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
# Register commands and their answers cross between pclk and the core clock by a four-phase
# handshake of synchronized bits with held data, bounded by one core clock period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# The memory side's up status reaches the APB status register through a synchronizer.
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk_mem] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks pclk]

# SCAN PORTS
# The scan ports' functional-mode bounds are in func_scan.sdc, which the sign-off run
# reads after this file. The flow leaves them out, because it reads the shift
# constraints over these, and their hold exceptions would then hide the scan inputs'
# shift-mode hold from repair.
