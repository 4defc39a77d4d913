set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(rst_n)" {1.0e+05 0.99}
set "::so::activity(clkbuf_0_clk.A)" {1.8e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {1.8e+09 0.5}
set "::so::activity(u_store_fifo.g_slot\[0\].u_gate.u_cell.CLK)" {1.8e+09}
set "::so::activity(u_store_fifo.g_slot\[0\].u_gate.u_cell.ENA)" {1.0e+07 0.2}
set "::so::activity(u_store_fifo.g_slot\[0\].u_gate.u_cell.GCLK)" {3.6e+08 0.1}
set "::so::activity(u_gather.queue\[0\]\[0\]\$_DFFE_PP_.CLK)" {1.8e+09 0.5}
set "::so::activity(u_gather.queue\[0\]\[0\]\$_DFFE_PP_.D)" {0 0}
set "::so::activity(u_gather.queue\[0\]\[0\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_gather.queue\[0\]\[1\]\$_DFFE_PP_.CLK)" {1.8e+09 0.5}
set "::so::activity(u_gather.queue\[0\]\[1\]\$_DFFE_PP_.D)" {1.0e+07 0.5}
set "::so::activity(u_gather.queue\[0\]\[1\]\$_DFFE_PP_.QN)" {1.0e+07 0.5}
set "::so::activity(u_store_fifo.g_slot\[0\].word\[0\]\$_DFFE_PP_.CLK)" {3.6e+08 0.1}
set "::so::activity(u_store_fifo.g_slot\[0\].word\[0\]\$_DFFE_PP_.QN)" {1.0e+06 0.5}
