create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fclk -period 4000 [get_ports fclk]
set_clock_groups -asynchronous -group clk -group fclk
