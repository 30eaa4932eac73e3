# Scan and test ports, south edge
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set budget [expr {$::kmud_mode eq "shift" ? 10.0 : 4.0}]
set_input_delay {*}$at_clk -max $budget $test_in
set_input_delay {*}$at_clk -min 0.0 $test_in

# Chain 11 ends in the hclk flops, behind the lockup latch; the others end in clk flops
set clk_scan_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                           scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set hclk_scan_out [get_ports {scan_out[11]}]
set_output_delay {*}$at_clk -max $budget $clk_scan_outs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outs
set_output_delay {*}$at_hclk -max $budget $hclk_scan_out
set_output_delay {*}$at_hclk -min 0.0 $hclk_scan_out
