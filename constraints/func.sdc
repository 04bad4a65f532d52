# Lishui-ACQ functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2003.2 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60.1 [get_clocks clk_adc]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls, held low outside test
set_case_analysis 0 [get_ports test_mode]
# scan_en low: flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The tester holds clk_scan low outside test, so no scan clock is defined.
set_case_analysis 0 [get_ports clk_scan]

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

# ADC port, timed at the pin
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_adc -min 100 $adc_inputs
set_input_delay -clock clk_adc -max 800 $adc_inputs

# result port
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max 500 [get_ports {res_data[*] res_valid}]

# AHB-Lite
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_input_delay {*}$bus_outside -max 2250 $bus_inputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
set_output_delay {*}$bus_outside -max 2250 $bus_outputs

# scan ports
# The chains shift only in test mode, but every port is timed in each mode, so each chain's ports take the
# budget of the interface of their domain: the result port's for clk_core, the ADC window for clk_adc and
# the AHB budget for hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set adc_outside [at_mean_arrival clk_adc]
set_input_delay {*}$adc_outside -min 100 [get_ports {scan_in[14]}]
set_input_delay {*}$adc_outside -max 800 [get_ports {scan_in[14]}]
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[14]}]
set_output_delay {*}$adc_outside -max 800 [get_ports {scan_out[14]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -max 2250 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -max 2250 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_core_n and rst_adc_n are asynchronous at their pins and feed only reset synchronizers.
# They are bounded by one clk_core period and have no hold relation to any clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]

# clk_adc and clk_core
# The FIFO's Gray pointers and gap handshake cross through synchronizers, and its words are qualified by them.
# A bound of one clk_core period keeps the pointer bits within one destination cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# The two clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# hclk and clk_core
# Configuration and status sets cross by a request and acknowledge handshake through synchronizers, and the
# reset synchronizers take the other side's reset. The held sets and handshakes are bounded by one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# hresetn also enters a clk_core reset synchronizer. It arrives 2.25 ns after hclk, so its bound adds that to the period.
set_max_delay 3250 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# The two clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
