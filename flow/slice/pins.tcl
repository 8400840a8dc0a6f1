# Pin regions for the first placement

# The first global placement, whose order the scan chains follow, takes the pins from
# these regions before the plan places them. Keep the regions as they are, or the
# cells move from where release 1.1 has them.
set block [ord::get_db_block]
set die [$block getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 10}]
set west [expr {$east - $::env(SLICE_PIN_SPAN)}]
set_io_pin_constraint -region bottom:$west-$east -pin_names [get_ports *]

foreach bus {xm_req_addr xm_rsp_data xs_req_addr xs_req_data xs_rsp_data
             ctl_coef_a ctl_coef_b ctl_phase0 ctl_phase_step ctl_scale} {
    set_io_pin_constraint -group -order -pin_names [get_ports $bus\[*\]]
}
