# Bank partition, scan shift mode (ps, fF)

# Clocks, both at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros come with a typical view only, so their delays and checks get 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test controls
# Scan shift is on, so every scan flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port has 4 ns outside in shift, on the clock of the logic behind it

# Core ports, with scan chains 0 to 4
set core_inputs {ent_valid ent_data[*] rpt_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
set core_outputs {ent_ready res_valid res_data[*] rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
# The minimum budgets of functional mode: the same registers drive the ports in shift
set_input_delay {*}$core_outside -min 25 [get_ports {ent_valid ent_data[*]}]
set_input_delay {*}$core_outside -min 60 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 60 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 30 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]

# Ring ports, with scan chain 5
set ring_inputs {ring_in_valid ring_in_data[*] ring_rst_n scan_in[5]}
set ring_outputs {ring_out_valid ring_out_data[*] scan_out[5]}
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_inputs]
set_input_delay {*}$ring_outside -min 40 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_outside -min 15 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_outputs]

# Scan enable reaches both domains
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Crossings between core_clk and ring_clk
# The clocks stay asynchronous in shift, and each chain keeps to one domain, so a crossing
# carries only functional data, which one shift period bounds
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 10000
# The same bound from the core into the ring domain
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 10000
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
