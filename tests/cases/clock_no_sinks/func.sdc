# Functional clocks with hclk moved onto a data port, so that it reaches no clock pin

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2003.2 [get_ports clk_adc]
create_clock -name hclk -period 5000 [get_ports hready]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]
