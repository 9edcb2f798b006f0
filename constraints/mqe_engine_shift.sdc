# Engine top level, scan shift mode (ps, fF)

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

# Test controls
# Scan shift is on, so every scan flop loads its scan input and every clock gate is open.
# scan_mode stays free, so that both the synchronized and the bypassed resets are timed.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains: 0 to 4 of each level on core_clk, 5 on ring_clk
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
    if {$chain % 6 == 5} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# Test controls reach both domains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]

# Resets, driven by the tester in step with its clocks
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Ingress, west edge
set_input_delay {*}$core_outside -max 4000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Acknowledgments and reports, east edge
set_output_delay {*}$core_outside -max 4000 [get_ports {ack_valid[*] ack_data[*] rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ack_valid[*] ack_data[*] rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max 4000 [get_ports {ack_ready rpt_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ack_ready rpt_ready}]

# Register ring, south edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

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
