# Netlists for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# write the netlist as placed
write_verilog in/placed.v

# drop the outputs that the reference lacks, then write the copy for the proof
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(EQUIV_REMOVE)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
write_verilog in/netlist.v
puts "equivalence: wrote in/placed.v, and in/netlist.v without $removed bits of $::env(EQUIV_REMOVE)"
