violation type: Short
	srcs: net:chirp_table_clock net:clknet_9_11_0_clk_spine
	bbox = ( 500.112, 231.552 ) - ( 500.130, 231.570 ) on Layer M3
