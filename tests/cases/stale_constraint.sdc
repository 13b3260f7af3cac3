# Constraints that name a port the design lacks

create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_input_delay -clock core_clk -max 6.0 [get_ports {pl_frame pl_request}]
