# Drivers, loads and port budgets, by interface

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built. Synthesis reads no files
# outside the project, and before the tree the arrival procedure gives only the clock, so the clock stands in there.
if {[catch {source /opt/signoff/sdc.tcl}]} {
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set tck_outside [at_mean_arrival tap_tck]

# crossbar, north edge
set crossbar_inputs [get_ports {xbar_req_valid xbar_req_data* xbar_rel_valid xbar_rel_data* xbar_birsp_valid xbar_birsp_data* xbar_snoop_ready}]
set crossbar_outputs [get_ports {xbar_req_ready xbar_rel_ready xbar_birsp_ready xbar_snoop_valid xbar_snoop_data*}]
set_input_delay {*}$core_outside -max 650 $crossbar_inputs
set_input_delay {*}$core_outside -min 0 $crossbar_inputs
set_output_delay {*}$core_outside -max 650 $crossbar_outputs
set_output_delay {*}$core_outside -min 0 $crossbar_outputs

# memory controller, south edge
set_input_delay {*}$core_outside -max 450 [get_ports mc_grant_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mc_grant_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {mc_grant_valid mc_grant_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mc_grant_valid mc_grant_data*}]

# pass-through, west in and east out
set_input_delay {*}$core_outside -max 600 [get_ports neighbor_wdata_in*]
set_input_delay {*}$core_outside -min 0 [get_ports neighbor_wdata_in*]
set_output_delay {*}$core_outside -max 600 [get_ports neighbor_wdata_out*]
set_output_delay {*}$core_outside -min 0 [get_ports neighbor_wdata_out*]

# AHB-Lite, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# HRESETn comes from the AHB side and is released on fabric_clk, so it keeps the AHB budget
set_input_delay {*}$fabric_outside -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# TAP, south edge
set_input_delay {*}$tck_outside -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports {tap_tdo tap_tdo_enable}]
set_output_delay {*}$tck_outside -min 0 [get_ports {tap_tdo tap_tdo_enable}]

# Scan, south edge. A chain may begin or end in either core clock's domain, and both run in phase in shift, so the
# scan pins are timed against both.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_in*]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_out*]
