set "::so::activity(clk)" {1.8e9 0.5}
set "::so::activity(u_root.Y)" {1.8e9 0.5}
set "::so::activity(u_gate.ENA)" {1.0e7 0.01}
set "::so::activity(u_gate.GCLK)" {1.8e7 0.005}
set "::so::activity(u_flop0.QN)" {2.0e8 0.5}
