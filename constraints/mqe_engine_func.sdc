# Engine top level, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off, so scan flops load their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit, not bypassed for the tester
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ingress from the message decoder, west edge
set_input_delay {*}$core_outside -max 450 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Acknowledgments to the order sequencer, east edge
set_output_delay {*}$core_outside -max 500 [get_ports {ack_valid[*] ack_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports ack_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ack_ready]

# Reports to the order sequencer, east edge
set_output_delay {*}$core_outside -max 500 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]

# Register ring, south edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Resets
# core_rst_n is asynchronous and only enters the core reset synchronizer, which must see it within one core period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1111
# An asynchronous reset has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and only enters the ring reset synchronizer, which must see it within one ring period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
# An asynchronous reset has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Ring registers reach the core only as commit flags through two-flop synchronizers
# and as hold registers that the synchronized flag qualifies, so one core period bounds the wire skew between them.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1111
# The core's commit request enters the ring domain through a two-flop synchronizer, bounded to one core period alike
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1111
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports, south edge
# The chains are idle in functional mode, but their ends are timed like data ports so
# that no path is left unconstrained; 400 ps outside leaves room for the wire from the
# south edge into each bank. Chains 5, 11 .. 53 are the ring domain's.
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
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]
