# the second budget counts from the falling edge, which the writer does not resolve
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 250 [get_ports pred_valid]
set_input_delay {*}$core_outside -max 250 -clock_fall [get_ports pred_last]
