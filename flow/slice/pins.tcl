# Pin placement

# Put every pin on the south edge, within the last SLICE_PIN_SPAN um before the east end,
# where the slice meets the centre band. Buses stay together and in bit order.
set block [ord::get_db_block]
set die [$block getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 10}]
set west [expr {$east - $::env(SLICE_PIN_SPAN)}]
set_io_pin_constraint -region bottom:$west-$east -pin_names [get_ports *]

foreach bus {xm_req_addr xm_rsp_data xs_req_addr xs_req_data xs_rsp_data
             ctl_coef_a ctl_coef_b ctl_phase0 ctl_phase_step ctl_scale} {
    set_io_pin_constraint -group -order -pin_names [get_ports $bus\[*\]]
}
