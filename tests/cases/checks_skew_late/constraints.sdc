create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 25.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
