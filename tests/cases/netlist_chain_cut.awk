# ===========================================================================
# netlist_chain_cut.awk  One scan input pin of a netlist left open
# ===========================================================================

# The thousandth scan input loses its net, so its chain breaks there
/^ *\.SI\(/ {
    count++
    if (count == 1000) {
        sub(/\.SI\([^)]*\)/, ".SI()")
    }
}
{ print }
