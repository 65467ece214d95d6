# Hornbeam-SF bank constraints

# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set functional_inputs [get_ports {rst_n slc_req_* ctl_* xb_slk_credit xb_sli_* xb_sri_* xb_cmd_* xb_bi_ready xb_bid_* bist_en bist_addr* bist_write bist_read bist_data}]
set functional_outputs [get_ports {slc_req_ready slc_rsp_* ctl_map_seen* ctl_ready ctl_idle ctl_err_* ctl_insert_ack xb_slk_valid xb_slk_addr* xb_slk_dest* xb_slk_tag* xb_sli_credit xb_sro_* xb_cmd_credit xb_exp_* xb_bi_valid xb_bi_addr* xb_bi_presence* xb_bi_slot* bist_fail*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $functional_inputs
set_load 4 $functional_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# slice port, 310 ps outside the strip and 100 ps of top buffer and clamp
set_input_delay {*}$core -max 410 [get_ports slc_req_*]
set_input_delay {*}$core -min 0 [get_ports slc_req_*]
set_output_delay {*}$core -max 410 [get_ports {slc_req_ready slc_rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {slc_req_ready slc_rsp_*}]

# bank reset, from its sequencer register in the top section
set_input_delay {*}$core -max 488 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# map, identity and status, registered in the top
set_input_delay {*}$core -max 688 [get_ports {ctl_bank_id* ctl_map_off ctl_map_bank* ctl_map_epoch ctl_map_rejoin ctl_poison_clear ctl_inject_*}]
set_input_delay {*}$core -min 0 [get_ports {ctl_bank_id* ctl_map_off ctl_map_bank* ctl_map_epoch ctl_map_rejoin ctl_poison_clear ctl_inject_*}]
set_output_delay {*}$core -max 688 [get_ports {ctl_map_seen* ctl_ready ctl_idle ctl_err_* ctl_insert_ack}]
set_output_delay {*}$core -min 0 [get_ports {ctl_map_seen* ctl_ready ctl_idle ctl_err_* ctl_insert_ack}]

# crossbar links, registered at both ends
set crossbar_inputs [get_ports {xb_slk_credit xb_sli_* xb_cmd_* xb_bi_ready xb_bid_*}]
set crossbar_outputs [get_ports {xb_slk_valid xb_slk_addr* xb_slk_dest* xb_slk_tag* xb_sli_credit xb_cmd_credit xb_exp_* xb_bi_valid xb_bi_addr* xb_bi_presence* xb_bi_slot*}]
set_input_delay {*}$core -max 688 $crossbar_inputs
set_input_delay {*}$core -min 0 $crossbar_inputs
set_output_delay {*}$core -max 688 $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# secondary result, from the answering bank's boundary register over 490 um of top wire into the merge
set_output_delay {*}$core -max 818 [get_ports xb_sro_*]
set_output_delay {*}$core -min 0 [get_ports xb_sro_*]
set_input_delay {*}$core -max 630 [get_ports xb_sri_*]
set_input_delay {*}$core -min 0 [get_ports xb_sri_*]

# memory BIST bus, registered in the BIST controller and in each wrapper
set_input_delay {*}$core -max 688 [get_ports {bist_en bist_addr* bist_write bist_read bist_data}]
set_input_delay {*}$core -min 0 [get_ports {bist_en bist_addr* bist_write bist_read bist_data}]
set_output_delay {*}$core -max 688 [get_ports bist_fail*]
set_output_delay {*}$core -min 0 [get_ports bist_fail*]
