# Wire and via parasitics

# The flow sources this file (LAYER_PARASITICS_FILE) at every stage in place of
# the platform's setRC.tcl.
#
# Sign-off extracts the routed layout with the kit's nominal OpenRCX rules
# (IHP_rcx_patterns.rules, model 0), gives every via cut the resistance of the
# kit's LEF, and writes the slow and fast corners as that extraction with the
# capacitance unit scaled by 1.12 and 0.88 (resistance unscaled). The platform's
# setRC.tcl instead prices each via at a tenth of the LEF's value (2 ohm on
# Via1..Via4), leaves TopMetal1 and TopMetal2 at zero, puts Metal5 at 0.086 fF/um
# against 0.150 extracted, and gives both timing corners the same values.
#
# The values below were measured on the routed layouts of slice-route-7 and
# engine-route-8 by fitting each net's wire capacitance and summed resistance in
# sign-off's nominal SPEF (typ_1p20V_25C.spef) against the net's routed length on
# each layer and its via count, by least squares over the nets longer than 20 um
# (14,382 nets of the slice, 13,338 of the top); see run rc-correlation-1.
# They are nominal values; each timing corner gets them times sign-off's factor
# on capacitance. The top's wires are denser over its band, so it has its own.
#
# level: layer {capacitance fF/um, resistance ohm/um} of a routed wire with its
# neighbours as routed (Metal2..Metal5 at minimum width). Metal1 carries no
# signal wire at either level (MIN_ROUTING_LAYER Metal2), but the global-route
# estimate prices pin access on it: as in the platform's file it gets no
# capacitance, since with Metal2's value the estimate of nets under 20 um came
# out at 2.3 times sign-off's. The slice has no TopMetal2 wire; it takes the
# top's.
set ::layer_rc_table {
    mig_slice {
        Metal1    {0.0    0.4390}
        Metal2    {0.1430 0.4390}
        Metal3    {0.2041 0.4425}
        Metal4    {0.1741 0.4402}
        Metal5    {0.1495 0.4418}
        TopMetal1 {0.1070 0.0093}
        TopMetal2 {0.1109 0.0053}
    }
    mig_engine {
        Metal1    {0.0    0.4221}
        Metal2    {0.1289 0.4221}
        Metal3    {0.2392 0.4424}
        Metal4    {0.1459 0.4408}
        Metal5    {0.1572 0.4411}
        TopMetal1 {0.1448 0.0117}
        TopMetal2 {0.1109 0.0053}
    }
}
# Placement estimates (set_wire_rc) have no layers and no vias: the values are
# each level's totals per um of routed wire on the nets over 100 um (3,649
# signal and 230 clock nets of the slice, 4,809 and 696 of the top), with the
# vias' resistance spread over the wire. Clock nets keep wider spacing, so they
# have less capacitance.
set ::wire_rc_table {
    mig_slice  { signal {0.1656 1.332} clock {0.1247 2.444} }
    mig_engine { signal {0.1797 1.440} clock {0.1319 2.421} }
}
set ::layer_rc_level [expr {[info exists ::env(DESIGN_NAME)] && [dict exists $::layer_rc_table $::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "mig_slice"}]

# ohm per cut: the kit's LEF, as sign-off sets them. These go into the
# technology, so the flow's extraction, that of the routed repair included, prices vias
# with them too.
set ::layer_rc_vias {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# sign-off's factor on nominal capacitance by corner (resistance is not scaled)
proc layer_rc_factor {corner} {
    switch -glob -- $corner {
        *slow* { return 1.12 }
        *fast* { return 0.88 }
        default { return 1.0 }
    }
}

# in the session's units, Liberty's kohm and pF
proc layer_rc_set {corner factor} {
    set at [expr {$corner eq "" ? {} : [list -corner $corner]}]
    dict for {layer rc} [dict get $::layer_rc_table $::layer_rc_level] {
        lassign $rc c r
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} continue
        set_layer_rc -layer $layer {*}$at \
            -capacitance [expr {$c * $factor * 1e-3}] -resistance [expr {$r * 1e-3}]
    }
    dict for {kind rc} [dict get $::wire_rc_table $::layer_rc_level] {
        lassign $rc c r
        set_wire_rc -$kind {*}$at \
            -capacitance [expr {$c * $factor * 1e-3}] -resistance [expr {$r * 1e-3}]
    }
}

dict for {layer ohms} $::layer_rc_vias {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
    }
}
layer_rc_set "" 1.0
set ::layer_rc_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
foreach corner $::layer_rc_corners {
    layer_rc_set $corner [layer_rc_factor $corner]
}
puts "layer_rc: sign-off's nominal wire values of $::layer_rc_level, capacitance times\
    [join [lmap c $::layer_rc_corners { format "%s %s" [layer_rc_factor $c] $c }] {, }];\
    vias at the LEF's resistance"
