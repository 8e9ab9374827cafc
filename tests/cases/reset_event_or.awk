# ===========================================================================
# reset_event_or.awk  Core reset event AND of the top made an OR
# ===========================================================================

# The AND4 of the three reset ports and lock becomes an OR4 on the same
# pins. A netlist in which the instance is not found exactly once fails.
BEGIN { if (gate == "") gate = "_054909_" }

$2 == gate && $1 ~ /^AND4x1_ASAP7_75t_/ {
    sub(/AND4x1_/, "OR4x1_")
    swapped++
}
{ print }

END {
    if (swapped != 1) {
        printf "reset_event_or.awk: %d cells named %s swapped\n", swapped, gate > "/dev/stderr"
        exit 1
    }
}
