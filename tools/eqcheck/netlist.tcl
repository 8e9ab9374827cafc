# ===========================================================================
# netlist.tcl  Netlist of a layout database for equivalence
# ===========================================================================

# A Verilog netlist of the layout is read on the level's physical views
# instead, for a layout that exists only as a netlist
set source $::env(EQCHECK_DB)
if {[file extension $source] eq ".v"} {
    set platform $::env(FLOW_PLATFORM)
    source flow/$::env(EQCHECK_LEVEL)/config.tcl

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $cell_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach file $macro_lefs {
        read_lef $file
    }
    read_verilog $source
    link_design $top
} else {
    read_db $source
}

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
