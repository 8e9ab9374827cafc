# ===========================================================================
# liberty_slow_as_fast.awk  Bad input: SS timing view labelled as FF
# ===========================================================================

# The arcs stay those of SS, as in a view written with the slow corner
# loaded beside the fast one. Header, library name and supplies claim FF.
NR == 1                { sub(/corner=ss/, "corner=ff") }
/^library \(/          { sub(/_ss\)/, "_ff)") }
/^  nom_temperature :/ { $0 = "  nom_temperature : 0.0;" }
/^  nom_voltage :/     { $0 = "  nom_voltage : 0.77;" }
/^  voltage_map\("VDD/ { sub(/0\.63/, "0.77") }
{ print }
