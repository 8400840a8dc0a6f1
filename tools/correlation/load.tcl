# Slew session for one level and corner

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_libs [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(SLEW_VIEWS)

# read the corner's libraries
set libs [dict create \
    slice,slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib] \
    slice,fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib] \
    engine,slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/mig_slice_slow.lib] \
    engine,fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $views/mig_slice_fast.lib]]
foreach lib [dict get $libs $level,$corner] {
    read_liberty $lib
}

# read the routed layout and constraints
read_db $::env(SLEW_ODB)
source $::env(PROJECT_ROOT)/flow/scripts/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# annotate wires
set started [clock seconds]
if {$::env(SLEW_SPEF) eq ""} {
    puts "slews: flow extraction, $level $corner"
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules {*}[expr {[info exists ::env(SLEW_EXTRACT_ARGS)] ? $::env(SLEW_EXTRACT_ARGS) : {}}]
} else {
    puts "slews: sign-off SPEF $::env(SLEW_SPEF), $level $corner"
    read_spef $::env(SLEW_SPEF)
}
puts "slews: parasitics in [expr {[clock seconds] - $started}] s"
