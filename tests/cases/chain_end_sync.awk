# ===========================================================================
# chain_end_sync.awk  Last flop of a spine chain renamed as a first stage
# ===========================================================================

# The first pass notes each cell's master and the nets on its pins. From
# the last spine scan output it goes back through the port buffers to the
# flop whose QN drives them, and the second pass renames that flop as a
# synchronizer's first stage.
function replace_all(text, old, new,    at, result) {
    result = ""
    while ((at = index(text, old)) > 0) {
        result = result substr(text, 1, at - 1) new
        text = substr(text, at + length(old))
    }
    return result text
}

# Driving cell and input nets of every net
function note_pins(text,    pair, count, parts) {
    while (match(text, /\( [^ ]+ [^ ]+ \)/)) {
        pair = substr(text, RSTART + 2, RLENGTH - 4)
        text = substr(text, RSTART + RLENGTH)
        count = split(pair, parts, " ")
        if (parts[1] == "PIN") {
            if (parts[2] == port) {
                port_net = net
            }
        } else if (parts[2] == "Y" || parts[2] == "QN") {
            driver[net] = parts[1]
        } else if (parts[2] == "A") {
            input_net[parts[1]] = net
        }
    }
}

BEGIN {
    port = "scan_out[49]"
}

# First pass
FNR == NR {
    if ($1 == "COMPONENTS") {
        section = "components"
    } else if ($1 == "NETS") {
        section = "nets"
    } else if ($1 == "END") {
        section = ""
    }
    if (section == "components" && $1 == "-") {
        master[$2] = $3
    }
    if (section == "nets") {
        if ($1 == "-") {
            net = $2
        }
        note_pins($0)
    }
    next
}

# Back from the port to the first flop, through buffers and inverters
FNR == 1 {
    step = port_net
    for (hops = 0; hops < 8 && step != "" && (step in driver); hops++) {
        cell = driver[step]
        if (master[cell] ~ /^SDFH/) {
            flop = cell
            break
        }
        if (master[cell] !~ /^(BUF|INV|HB)/ || !(cell in input_net)) {
            break
        }
        step = input_net[cell]
    }
}

flop != "" {
    $0 = replace_all($0, "- " flop " ", "- " flop "_stage1 ")
    $0 = replace_all($0, "( " flop " ", "( " flop "_stage1 ")
}
{ print }
