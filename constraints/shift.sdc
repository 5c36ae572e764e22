# scan shift mode: both clocks at 100 MHz, times in ps, loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, with the typical-only SRAM views derated further
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core-domain ports
set core_inputs [get_ports {pred_valid pred_last pred_data[*] recon_valid recon_last recon_data[*] desc_valid desc_data[*] split_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pred_ready recon_ready desc_ready split_valid split_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric-domain ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan enable: the tester drives it like a scan input, so its tree to the scan flops and the clock gates'
# test pins is timed in both domains, which covers the change from shift to capture
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# core reset: asynchronous, synchronized inside
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock-domain crossings: no chain crosses domains, and the functional crossings keep their bound
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
