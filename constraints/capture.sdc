# Lishui-ACQ at-speed capture mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2003.2 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hclk]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# test controls
# test_mode high; scan_en and test_occ_sel stay free, so both fast domains and the fall of scan_en are timed
set_case_analysis 1 [get_ports test_mode]

# capture clocks at each controller
# In capture each fast controller passes its clock's two pulses. A clock named for each domain starts at the
# controller's output and stops clk_scan there, since the shift through that path is timed in shift mode.
create_generated_clock -name clk_core_occ -source [get_ports clk_core] -master_clock clk_core \
  -combinational [get_pins u_occ_core.u_clock_or/Y]
create_generated_clock -name clk_adc_occ -source [get_ports clk_adc] -master_clock clk_adc \
  -combinational [get_pins u_occ_adc.u_clock_or/Y]
# The hclk flops capture on clk_scan, which the bus clock mux passes.
create_generated_clock -name clk_scan_bus -source [get_ports clk_scan] -master_clock clk_scan \
  -combinational [get_pins u_bus_clock_mux.u_clock_or/Y]

set_clock_uncertainty -setup 30 [get_clocks clk_core*]
set_clock_uncertainty -setup 60.1 [get_clocks clk_adc*]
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

# ADC port, timed at the pin
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_adc -min 100 $adc_inputs
set_input_delay -clock clk_adc -max 800 $adc_inputs

# result port
set core_outside [at_mean_arrival clk_core_occ]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max 500 [get_ports {res_data[*] res_valid}]

# AHB-Lite, on the hclk flops' capture clock
set bus_outside [at_mean_arrival clk_scan_bus]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_input_delay {*}$bus_outside -max 2250 $bus_inputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
set_output_delay {*}$bus_outside -max 2250 $bus_outputs

# scan ports and scan_en, against the tester's clk_scan
set scan_outside [at_mean_arrival clk_scan_bus]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]

# asynchronous resets
# rst_core_n and rst_adc_n are asynchronous at their pins and feed reset synchronizers. rst_core_n also closes
# the result port ahead of its synchronizer, on res_valid and on the buffer's copy of res_ready.
# They are bounded by one clk_core period and have no hold relation to any clock. On res_valid the bound counts
# the port's output delay, so res_valid is low at the receiver one period after rst_core_n falls at the pin.
# A late arrival at the buffer flops is harmless, since the synchronized reset clears them before rst_core_n
# can rise again.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]

# fall of scan_en
# The controllers synchronize scan_en into the fast clock, and their first capture pulse comes at least four
# clk_core cycles (4 ns) after scan_en reaches the synchronizer. Bounding the 4 ns outside plus 3 ns inside the
# block settles every SE and clock-gate pin before that pulse.
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]

# scan ports in a fast capture
# scan_en is low through the two fast pulses, so no fast-domain flop loads SI, and the tester reads scan_out
# only in the next shift, on clk_scan. These paths between the tester and the fast clocks are bounded by one
# clk_scan period, like the other asynchronous inputs, and have no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core_occ clk_adc_occ}]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core_occ clk_adc_occ}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core_occ clk_adc_occ}] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks {clk_core_occ clk_adc_occ}] -to [get_ports {scan_out[*]}]
# The controllers take scan_en through synchronizers on their own input clocks, so it has no hold relation
# to the fast clocks.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_core clk_adc clk_core_occ clk_adc_occ}]

# capture select
# The tester sets test_occ_sel before a pattern's shift and keeps it through the pattern, so it is bounded
# like an asynchronous input by one clk_scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_occ_sel[*]}]
set_false_path -hold -from [get_ports {test_occ_sel[*]}]

# clk_adc_occ and clk_core_occ
# The FIFO's Gray pointers and gap handshake cross through synchronizers, and its words are qualified by them.
# A bound of one clk_core period keeps the pointer bits within one destination cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_adc_occ] -to [get_clocks clk_core_occ]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core_occ] -to [get_clocks clk_adc_occ]
# The two clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_adc_occ] -to [get_clocks clk_core_occ]
set_false_path -hold -from [get_clocks clk_core_occ] -to [get_clocks clk_adc_occ]

# clk_scan_bus and clk_core_occ
# Configuration and status sets cross by a request and acknowledge handshake through synchronizers, and the
# reset synchronizers take the other side's reset. The held sets and handshakes are bounded by one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_scan_bus] -to [get_clocks clk_core_occ]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core_occ] -to [get_clocks clk_scan_bus]
# hresetn also enters a clk_core reset synchronizer. It arrives 2.25 ns after the edge, so its bound adds that to the period.
set_max_delay 3250 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core_occ]
# The two clocks are asynchronous, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_scan_bus] -to [get_clocks clk_core_occ]
set_false_path -hold -from [get_clocks clk_core_occ] -to [get_clocks clk_scan_bus]
