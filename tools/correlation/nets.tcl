# Report the nets of some pins

source [file dirname [info script]]/load.tcl
foreach name $::env(SLEW_PINS) {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    puts "net of $name: [get_full_name $net]"
    report_net -digits 5 $net
    report_slews -digits 5 $pin
}
