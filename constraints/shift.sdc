# Lishui-ACQ scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2003.2 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hclk]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# test controls
# test_mode high: the controllers and the clock mux pass clk_scan
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scanned flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# scan clock at each controller
# In shift each controller passes clk_scan to its domain. A clock named for each domain starts at the
# controller's output and stops the fast clock there, which still runs the controller's own flops.
create_generated_clock -name clk_scan_core -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_pins u_occ_core.u_clock_or/Y]
create_generated_clock -name clk_scan_adc -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_pins u_occ_adc.u_clock_or/Y]
create_generated_clock -name clk_scan_bus -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_pins u_bus_clock_mux.u_clock_or/Y]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60.1 [get_clocks clk_adc]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks clk_scan*]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry a further 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# ports of the clk_core domain: result port and chains 0 to 13
set core_outside [at_mean_arrival clk_scan_core]
set core_inputs [get_ports {res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {res_data[*] res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 4000 $core_outputs

# ports of the clk_adc domain: ADC port and chain 14
set adc_outside [at_mean_arrival clk_scan_adc]
set adc_inputs [get_ports {adc_data[*] adc_valid scan_in[14]}]
set_input_delay {*}$adc_outside -min 0 $adc_inputs
set_input_delay {*}$adc_outside -max 4000 $adc_inputs
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[14]}]
set_output_delay {*}$adc_outside -max 4000 [get_ports {scan_out[14]}]

# ports of the hclk domain: AHB-Lite and chain 15
set bus_outside [at_mean_arrival clk_scan_bus]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_input_delay {*}$bus_outside -max 4000 $bus_inputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
set_output_delay {*}$bus_outside -max 4000 $bus_outputs

# asynchronous resets
# rst_core_n and rst_adc_n are asynchronous at their pins and feed reset synchronizers. rst_core_n also closes
# the result port ahead of its synchronizer, on res_valid and on the buffer's copy of res_ready.
# They are bounded by one clk_core period and have no hold relation to any clock. On res_valid the bound counts
# the port's output delay, so res_valid is low at the receiver one period after rst_core_n falls at the pin.
# A late arrival at the buffer flops is harmless, since the synchronized reset clears them before rst_core_n
# can rise again.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]
# In shift res_valid is a port of the tester's clk_scan_core with 4 ns outside, so the path from rst_core_n to
# it gets one clk_scan period, like the other bounds from static or asynchronous pins in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports res_valid]

# capture select
# The tester sets test_occ_sel before a pattern's shift and keeps it through the pattern, so it is bounded
# like an asynchronous input by one clk_scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_occ_sel[*]}]
set_false_path -hold -from [get_ports {test_occ_sel[*]}]

# domains in shift
# Every chain stays inside one domain (the floorplan check traces each chain), and with scan_en held high
# every flop loads SI, so the paths between the three scan clocks end only on D pins that shift never loads.
# Their setup stays timed, but they have no hold relation.
set_false_path -hold -from [get_clocks clk_scan_core] -to [get_clocks {clk_scan_adc clk_scan_bus}]
set_false_path -hold -from [get_clocks clk_scan_adc] -to [get_clocks {clk_scan_core clk_scan_bus}]
set_false_path -hold -from [get_clocks clk_scan_bus] -to [get_clocks {clk_scan_core clk_scan_adc}]
