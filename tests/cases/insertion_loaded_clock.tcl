# two picofarads more on the clock port's net
set_load 2000 [get_nets clk]
