# Sample stream, west edge
set smp_in [get_ports {smp_tdata[*] smp_tuser smp_tvalid smp_tlast}]
set smp_out [get_ports smp_tready]
set budget [expr {$::kmud_mode eq "shift" ? 10.0 : 4.0}]
set_input_delay {*}$at_clk -max $budget $smp_in
set_input_delay {*}$at_clk -min 0.0 $smp_in
set_output_delay {*}$at_clk -max $budget $smp_out
set_output_delay {*}$at_clk -min 0.0 $smp_out

# Decoder streams, east edge
set decoder_in [get_ports {llr_tready ext_tdata[*] ext_tuser[*] ext_tvalid ext_tlast}]
set decoder_out [get_ports {llr_tdata[*] llr_tuser[*] llr_tvalid llr_tlast ext_tready}]
set budget [expr {$::kmud_mode eq "shift" ? 10.0 : 3.0}]
set_input_delay {*}$at_clk -max $budget $decoder_in
set_input_delay {*}$at_clk -min 0.0 $decoder_in
set_output_delay {*}$at_clk -max $budget $decoder_out
set_output_delay {*}$at_clk -min 0.0 $decoder_out

# Burst report, north edge
set report_out [get_ports {rpt_valid rpt_last rpt_data[*]}]
set budget [expr {$::kmud_mode eq "shift" ? 10.0 : 3.6}]
set_output_delay {*}$at_clk -max $budget $report_out
set_output_delay {*}$at_clk -min 0.0 $report_out
