# Bank constraints with one port name that matches nothing (rpt_dat for rpt_data)
source constraints/mqe_bank_func.sdc
set_output_delay -clock core_clk -max 500 [get_ports {rpt_dat[*]}]
