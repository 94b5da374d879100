# Every spare flop on clk_core
s/,clk_dev,/,clk_core,/
s/,clk_sec,/,clk_core,/
