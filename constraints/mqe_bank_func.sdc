# Bank partition, functional mode (ps, fF)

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
# The SRAM macros come with a typical view only, so their delays and checks get 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test controls
# Scan shift is off, so scan flops load their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Budgets at the bank's edge, from the top's registers and wires at the slow corner (LVT):
# flop clock to output 80 ps, setup 50 ps, a buffer 40 ps, a gate about 25 ps, and
# repeated wire on the top's signal layers about 70 ps per 100 um. Each budget is the
# time spent outside the bank with a tenth added, rounded up to the next 50 ps.
# A minimum budget is the least hold slack that flat timing of the routed engine
# at FF gives a path through the port, less that of the same path in the bank
# alone with 0 ps, over all eight banks, less 5 ps, rounded down to 5 ps.

# Entries from the bank's queue register beside its port edge
# in: clock to output 80, queue head select 30, 50 um of wire 35, port buffer 40 = 185
# out (ent_ready): 50 um 35, pop gate and its fan-out to both queue entries and their
# clock gate enables 230 (as the top's synthesis builds it), and the clock gates'
# enable check, which their earlier clock makes about 150 = 415. ent_ready is a
# register in the bank, so the 578 ps left inside are ample.
set_input_delay {*}$core_outside -max 250 [get_ports {ent_valid ent_data[*]}]
# min: the queue register and an inverter, 31 ps = 25
set_input_delay {*}$core_outside -min 25 [get_ports {ent_valid ent_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports ent_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ent_ready]

# Results to the reorder window in the middle of the spine, up to 400 um away
# out: 400 um of wire 280, tag match among eight banks and the window entry's clock
# gate enable 380 (as the top's synthesis builds it), gate setup 50 = 710. The S6
# registers drive res_ straight, so the 278 ps left inside cover clock to output and
# the wire to the port edge.
set_output_delay {*}$core_outside -max 800 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# Reports to the merge hop of the bank's half of the spine, which takes four banks and
# stands between their two columns, up to 150 um away; its ready is a register
# out: 150 um of wire 105, hop arbitration, grant and queue load 280 (as the top's
# synthesis builds it), setup 50 = 435
# in (rpt_ready): clock to output 80, the grant's split from its own select tree
# over 128 bits 100, 150 um 105, port buffer 40 = 325
set_output_delay {*}$core_outside -max 500 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports rpt_ready]
# min: the hop's ready register and its fan-out to the four banks, 65 ps = 60
set_input_delay {*}$core_outside -min 60 [get_ports rpt_ready]

# Core reset from the last stage of the top's reset pipeline, anywhere along the spine
# in: clock to output 80, up to 400 um 280, port buffer 40 = 400
set_input_delay {*}$core_outside -max 450 [get_ports core_rst_n]
# min: the bank's reset register and an inverter, 65 ps = 60
set_input_delay {*}$core_outside -min 60 [get_ports core_rst_n]

# Register ring and its reset, a register at every node
# A hop is 10 ns: 4.5 ns inside each node and 1 ns of wire (the longest hop, from the
# last bank back to the top's node, is about 500 um or 350 ps), so each side sees 5.5 ns outside
set_input_delay {*}$ring_outside -max 5500 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
# min: the previous node's ring register and about 200 um of wire, 46 ps = 40
set_input_delay {*}$ring_outside -min 40 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Ring registers reach the core only as a commit flag through a
# two-flop synchronizer and as hold registers that the synchronized flag qualifies, so one
# core period bounds the wire skew between them.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1111
# The core's commit request enters the ring domain through a two-flop synchronizer, bounded to one core period alike
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1111
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports
# The chains are idle in functional mode, but their ends are timed like data ports so
# that no path is left unconstrained. They run straight to the top's south edge, whose
# own scan ports have 400 ps outside: 400 plus up to 400 um of wire (280) = 680, rounded
# up to 700 with no tenth added, since no scan value is used in this mode
set_input_delay {*}$core_outside -max 700 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
# min: the last flop of the chain before, 36 ps = 30
set_input_delay {*}$core_outside -min 30 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 700 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$ring_outside -max 5500 [get_ports {scan_in[5]}]
# min: 22 ps = 15
set_input_delay {*}$ring_outside -min 15 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[5]}]
