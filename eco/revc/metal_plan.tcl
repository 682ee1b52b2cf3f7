# Revision C in metal on release 1.5: each spare with the nets that its pins join and its output net (run revc-2).
# Nets named revc_* are new; every other net is release 1.5's, its function proved in run revc-2. Pins not named
# here keep their ties.

set revc_gates {
    {spare_05_nor2_0 {A {_12293_} B {_12323_}} revc_counted_a}
    {spare_05_nor2_1 {A {_12343_} B {_12138_}} revc_counted_b}
    {spare_05_nor2_2 {A {_12170_} B {_12190_}} revc_counted_c}
    {spare_05_nand2_0 {A {_12311_} B {_12335_}} revc_counted_e}
    {spare_05_nand2_1 {A {_12349_} B {_12158_}} revc_counted_f}
    {spare_05_nand2_2 {A {_12182_} B {_12196_}} revc_counted_g}
    {spare_05_oai21_0 {A1 {revc_counted_a} B {revc_counted_b}} revc_counted_k}
    {spare_11_nor2_0 {A {revc_counted_e} B {revc_counted_f}} revc_counted_m}
    {spare_11_nand2_0 {A {revc_counted_c} B {revc_counted_m}} revc_counted_p}
    {spare_11_nor2_1 {A {revc_counted_g} B {revc_counted_k}} revc_counted_r}
    {spare_10_nor2_0 {A {net4275} B {_08134_}} revc_status_write}
    {spare_11_delay_0 {A {ahb_hwdata[5]}} revc_write_data5}
    {spare_11_aoi21_0 {A1 {revc_status_write} A2 {revc_write_data5} B {spare_11_flop_0__scan_q}} revc_error_kept}
    {spare_11_nor2_2 {A {revc_counted_p} B {revc_error_kept}} revc_error_low}
    {spare_11_aoi22_0 {A1 {revc_error_low} A2 {revc_counted_r} B1 {net4316} B2 {net4316}} revc_error_next}
    {spare_11_inv_0 {A {spare_11_flop_0__scan_q}} revc_error_seen}
    {spare_05_aoi22_0 {A1 {_08166_} A2 {_08166_} B1 {_08134_} B2 {_08134_}} revc_status_read}
    {spare_05_ao22_0 {A1 {net1257} A2 {net1257} B1 {revc_status_read} B2 {revc_error_seen}} revc_read_data5}
    {spare_10_nand2_0 {A {_08196_} B {_08306_}} revc_read_data1}
    {spare_04_ao22_0 {A1 {_26440_} A2 {_26391_}} revc_idcode_hold28}
}

# The flop keeps its clock, scan enable and place in its chain; only its D leaves the tie
set revc_flop {spare_11_flop_0 {D revc_error_next}}

# Loads of old cells that move onto a new net: cell, pin, old net, new net
set revc_moved {
    {output1257 A net1257 revc_read_data5}
    {output1241 A net1241 revc_read_data1}
    {_51534_ B _26440_ revc_idcode_hold28}
}
