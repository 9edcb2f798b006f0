# Engine functional constraints with 400 ps more setup uncertainty on core_clk, which no crossing path can meet

source constraints/mqe_engine_func.sdc
set_clock_uncertainty -setup 433 [get_clocks core_clk]
