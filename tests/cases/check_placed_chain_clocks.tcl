# Settings that put chain 2 on ring_clk, where the database has it on clk
set scan_chain_clocks {clk clk ring_clk ring_clk}
