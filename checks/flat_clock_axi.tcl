# Forwarded register-port clock at its pin

source [file join [file dirname [info script]] flat_load.tcl]

# report the rise at the pin, early and late
set port [get_ports clk_axi]
puts [format "flat: clk_axi at its pin, %s at %s, early %.4f ns, late %.4f ns" $mode $corner \
    [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]]
