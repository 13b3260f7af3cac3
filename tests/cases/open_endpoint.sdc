# Constraints without the lane clocks

create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
