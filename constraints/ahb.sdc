# AHB-Lite slave, north edge; hresetn is released synchronously to hclk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set budget [expr {$::kmud_mode eq "shift" ? 10.0 : 9.0}]
set_input_delay {*}$at_hclk -max $budget $ahb_in
set_input_delay {*}$at_hclk -min 0.0 $ahb_in
set_output_delay {*}$at_hclk -max $budget $ahb_out
set_output_delay {*}$at_hclk -min 0.0 $ahb_out
