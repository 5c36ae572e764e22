# previous value of CORE_RESET, set by the synchronized fabric reset
previous_d = nand2(u_fabric_reset_sync.u_stage2.qn, u_config.u_core_reset_sync.stage2.q)
core_reset_previous = flop(fabric_clk, previous_d)

# the rising edge of CORE_RESET clears the next state of ENABLE
rise_n = nand2(u_config.u_core_reset_sync.stage2.qn, core_reset_previous.qn)
u_config.u_slave.enable.d = and2(u_config.u_slave.enable.d, rise_n)
