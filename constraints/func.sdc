# functional mode: times in ps, loads in fF

# core clock period in ps, given by the configuration: 709 for illite_gpm and illite_gpm_l8, 667 for illite_gpm_1500
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, with the typical-only SRAM views derated further
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# scan is off in functional operation, so shift paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# prediction stream
set_input_delay {*}$core_outside -max 250 [get_ports {pred_valid pred_last pred_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pred_valid pred_last pred_data[*]}]
set_output_delay {*}$core_outside -max 250 [get_ports pred_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pred_ready]

# reconstruction stream
set_input_delay {*}$core_outside -max 320 [get_ports {recon_valid recon_last recon_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {recon_valid recon_last recon_data[*]}]
set_output_delay {*}$core_outside -max 320 [get_ports recon_ready]
set_output_delay {*}$core_outside -min 0 [get_ports recon_ready]

# descriptors
set_input_delay {*}$core_outside -max 355 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 355 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# split result
set_input_delay {*}$core_outside -max 285 [get_ports split_ready]
set_input_delay {*}$core_outside -min 0 [get_ports split_ready]
set_output_delay {*}$core_outside -max 285 [get_ports {split_valid split_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {split_valid split_data[*]}]

# ahb-lite slave
set_input_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# fabric reset: released on a fabric_clk edge like HRESETn, so its release is timed
set_input_delay {*}$fabric_outside -max 250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# core reset: asynchronous at the pin and synchronized inside, so only its delay to the synchronizer is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan ports: chains are timed in the shift mode, here they carry the functional budget of their domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 250 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 250 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# clock-domain crossings: every one is a synchronizer, a held-data handshake or a toggle, so the delay is
# bounded to one core period for the receiving stage and the hold check is removed
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
