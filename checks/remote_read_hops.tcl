# Slack of each hop of the remote read, for every pair of slices

source [file join [file dirname [info script]] flat_load.tcl]

# registers of each station
proc registers {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_cells -quiet $pattern]
    }
    return $found
}

proc bits {name first count} {
    set patterns {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend patterns "u_crossbar/$name\[$bit\]*"
    }
    return $patterns
}

for {set index 0} {$index < [llength $slices]} {incr index} {
    set slice [lindex $slices $index]
    set station(generator,$index) [registers [list $slice/u_turn.read_* $slice/u_turn.array*]]
    set station(request_out,$index) [registers [list $slice/xm_req_*_q*]]
    set station(request_in,$index) [registers [list $slice/xs_req_*_q*]]
    set station(bank,$index) [registers [list "$slice/g_bank\[*\].u_bank.mem_enable*" \
        "$slice/g_bank\[*\].u_bank.read_enable*" "$slice/g_bank\[*\].u_bank.write_enable*" \
        "$slice/g_bank\[*\].u_bank.addr_q*"]]
    set station(sram,$index) [registers [list "$slice/g_bank\[*\].u_bank.u_sram"]]
    set station(read_data,$index) [registers [list "$slice/g_bank\[*\].u_bank.rdata_q*"]]
    set station(response_out,$index) [registers [list $slice/xs_rsp_*_q*]]
    set station(response_in,$index) [registers [list $slice/xm_rsp_*_q*]]
    set station(center_request,$index) [registers [concat [bits xs_req_valid $index 1] \
        [bits xs_req_write $index 1] [bits xs_req_bank [expr {2 * $index}] 2] \
        [bits xs_req_addr [expr {9 * $index}] 9] [bits xs_req_data [expr {64 * $index}] 64]]]
    set station(center_response,$index) [registers [concat [bits xm_rsp_valid $index 1] \
        [bits xm_rsp_data [expr {64 * $index}] 64]]]
}

# Fail on a station without registers, since its hops would time nothing.
set failed 0
foreach key [lsort [array names station *,*]] {
    set count [llength $station($key)]
    if {$count == 0} {
        puts "flat: FAIL, no registers found for station $key"
        set failed 1
    }
}
if {$failed} { exit 1 }

# hops, master m reading target t, each ending at the cycle of its number
set hops {
    1 generator,m       request_out,m     "address generator to master port-out"
    2 request_out,m     center_request,t  "master port-out to center request"
    3 center_request,t  request_in,t      "center request to target port-in"
    4 request_in,t      bank,t            "target port-in to bank request"
    5 bank,t            sram,t            "bank request to SRAM"
    6 sram,t            read_data,t       "SRAM to read-data register"
    7 read_data,t       response_out,t    "read-data register to port-out"
    8 response_out,t    center_response,m "port-out to center response"
    9 center_response,m response_in,m    "center response to master port-in"
}

# Time each hop once for each pair of its stations and keep the worst path.
# The hop ends at the functional inputs, not at the scan, reset or clock pins.
proc hop_slack {side from to} {
    set inputs [get_pins -of_objects $to -filter "direction == input && name != SCD && name != SCE
        && name != RESET_B && name != CLK && name != A_CLK"]
    set ends [find_timing_paths -path_delay $side -from $from -to $inputs -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

set results [open $out/remote_read_hops.tsv w]
foreach {side check} {max setup min hold} {
    array unset timed
    array unset worst
    set pairs 0
    for {set master 0} {$master < [llength $slices]} {incr master} {
        for {set target 0} {$target < [llength $slices]} {incr target} {
            if {$master == $target} continue
            incr pairs
            set row [format "flat: %-5s %s -> %s" $check [lindex $slices $master] [lindex $slices $target]]
            foreach {hop from to title} $hops {
                set from [string map [list ,m ,$master ,t ,$target] $from]
                set to [string map [list ,m ,$master ,t ,$target] $to]
                if {![info exists timed($from/$to)]} {
                    set timed($from/$to) [hop_slack $side $station($from) $station($to)]
                }
                set path $timed($from/$to)
                if {![llength $path]} {
                    puts "flat: FAIL, no $check path for hop $hop ($title) from $from to $to"
                    set failed 1
                    append row "      none"
                    continue
                }
                lassign $path slack start end
                append row [format " %8.3f" $slack]
                puts $results [join [list $mode $corner $check $master $target $hop [format %.4f $slack] $start $end] \t]
                if {![info exists worst($hop)] || $slack < [lindex $worst($hop) 0]} {
                    set worst($hop) [list $slack $master $target $start $end]
                }
                if {$slack < 0} { set failed 1 }
            }
            puts $row
        }
    }
    puts "flat: worst $check slack of each hop over $pairs pairs"
    foreach {hop from to title} $hops {
        if {![info exists worst($hop)]} continue
        lassign $worst($hop) slack master target start end
        puts [format "flat:   hop %d %-36s %8.3f ns  (%s -> %s) %s -> %s" $hop $title $slack \
            [lindex $slices $master] [lindex $slices $target] $start $end]
    }
}
close $results

if {$failed} {
    puts "flat: FAIL, a hop of the remote read misses or has no path"
    exit 1
}
puts "flat: remote read hops pass in $mode at $corner"
