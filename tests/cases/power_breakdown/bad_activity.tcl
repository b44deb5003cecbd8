set "::so::activity(clk_core)" {2.2e+09 0.5}
set "::so::activity(u_a.q_reg.CLK)" {2.2e+09 oops}
