# Drop the bound on crossings from ring_clk into core_clk
unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks core_clk]
