# Functional constraints for the flow's own timing

read_sdc constraints/func.sdc

# scan_en
# The stages leave scan_en free, so that its tree and the shift paths get repair. It then has the bound that
# capture gives its fall, 4 ns outside and 3 ns inside, and no hold relation.
set_input_delay -clock clk_scan -max 4000 [get_ports scan_en]
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

