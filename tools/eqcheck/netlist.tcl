# ===========================================================================
# netlist.tcl  Netlist of a layout database for equivalence
# ===========================================================================

read_db $::env(EQCHECK_DB)

# The scan chains exist in the layout only, and the RTL ties their outputs
# to constants. Those ports are removed from this copy, as from the
# reference; the database itself is not written back.
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$term getName] {} port
    if {$port in $::env(EQCHECK_REMOVED_PORTS)} {
        odb::dbBTerm_destroy $term
        incr removed
    }
}
puts "Netlist: $removed port bits removed"

write_verilog $::env(EQCHECK_NETLIST)
