create_clock -name clk -period 8.5 [get_ports clk]
foreach n {0 1 2 3} {
    create_clock -name p${n}_clk -period 20.0 [get_ports p${n}_clk]
}
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
