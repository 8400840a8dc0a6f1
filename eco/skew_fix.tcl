# Clock delay for the image reader's done register

# find the register and the tap it hangs on
set skew_register [get_cells u_image_reader/done*]
if {[llength $skew_register] != 1} {
    error "skew fix: expected one register u_image_reader/done*, found [llength $skew_register]"
}
set skew_register_name [get_full_name $skew_register]
set skew_clock_pin [get_pins -of_objects $skew_register -filter "lib_pin_name == CLK"]
set skew_tap_net [get_nets -of_objects $skew_clock_pin]
set skew_tap [get_pins -of_objects $skew_tap_net -filter "direction == output"]
set skew_tap_cell [get_full_name [get_cells -of_objects $skew_tap]]

# Delay the register's clock by one delay gate. The second size lands it near
# the mean at every corner, while the larger one costs the hold margin of the
# path from img_last at the fast corner.
set skew_cell sg13g2_dlygate4sd2_1
if {[string match clk_skew_delay* $skew_tap_cell]} {
    puts "skew fix: $skew_register_name already hangs behind $skew_tap_cell, nothing done"
} else {
    # Place the cell on the register's corner, so that its own net stays a few
    # microns long. Incremental placement moves it to a legal site.
    set skew_box [[[ord::get_db_block] findInst $skew_register_name] getBBox]
    set skew_location [list [ord::dbu_to_microns [$skew_box xMin]] [ord::dbu_to_microns [$skew_box yMin]]]
    set skew_buffer [insert_buffer -load_pins $skew_clock_pin -buffer_cell $skew_cell -location $skew_location \
        -buffer_name clk_skew_delay -net_name clk_skew_delay]
    puts [format "skew fix: inserted %s (%s) at (%.2f, %.2f) um between %s on %s and %s" \
        [get_full_name $skew_buffer] $skew_cell {*}$skew_location [get_full_name $skew_tap] \
        [get_full_name $skew_tap_net] [get_full_name $skew_clock_pin]]
    puts "skew fix: $skew_register_name now clocked by net [get_full_name [get_nets -of_objects $skew_clock_pin]]"
}
