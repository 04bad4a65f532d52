# Lishui-ACQ functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2003.2 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hclk]
# The tester's clock is only the reference of the scan ports here. It is virtual, because the tester holds the
# clk_scan pin low outside test, so no register of this mode is clocked by it.
create_clock -name clk_scan -period 10000

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60.1 [get_clocks clk_adc]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls, held low outside test
set_case_analysis 0 [get_ports test_mode]
# scan_en low: flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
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

# scan ports, against the tester's clock
set_input_delay -clock clk_scan -min 0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_scan -max 4000 [get_ports {scan_in[*]}]
set_output_delay -clock clk_scan -min 0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -max 4000 [get_ports {scan_out[*]}]
# The chains shift only in test mode, so here the paths between the tester and the functional flops carry no data.
# They are bounded by one clk_scan period, like the other asynchronous inputs, and have no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_adc hclk}]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_adc hclk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_adc hclk}] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks {clk_core clk_adc hclk}] -to [get_ports {scan_out[*]}]

# asynchronous resets
# rst_core_n and rst_adc_n are asynchronous at their pins and feed reset synchronizers. rst_core_n also closes
# the result port ahead of its synchronizer, on res_valid and on the buffer's copy of res_ready.
# They are bounded by one clk_core period and have no hold relation to any clock. On res_valid the bound counts
# the port's output delay, so res_valid is low at the receiver one period after rst_core_n falls at the pin.
# A late arrival at the buffer flops is harmless, since the synchronized reset clears them before rst_core_n
# can rise again.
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
