# The functional ECO levels riser_prx_eco1 and riser_prx32_eco2 only, read after
# func.sdc. cmd_ready is gated by the rst_core_n pin, so a core reset drives the port
# low through a combinational path. Its bound is the race width that the interface
# gives: 16.0 ns, of which the port's 10.0 ns output budget is the host's, so the block
# drives cmd_ready low within 6.0 ns of rst_core_n's fall, counted, as func.sdc sets
# every input, from the mean clk_core arrival at the registers. It takes the place of
# func.sdc's one-period bound from rst_core_n for this path alone; the port keeps no
# hold check from the reset, as func.sdc sets for every path from it.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports cmd_ready]
