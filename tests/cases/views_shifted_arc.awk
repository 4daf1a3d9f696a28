# Move the setup arc of axi_rready 40 ps later
# Every value of the setup_rising tables of that pin grows by 40 ps, and nothing else
# changes, so the model asks 40 ps more of axi_rready than the block does.

/^ *pin\(/ {
    pin = $0
    sub(/^ *pin\("?/, "", pin)
    sub(/"?\).*$/, "", pin)
}

/^ *timing\(\)/ { type = "" }

/^ *timing_type :/ {
    type = $3
    sub(/;$/, "", type)
}

pin == "axi_rready" && type == "setup_rising" && match($0, /"[-0-9.,]+"/) {
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    shifted = ""
    for (i = 1; i <= count; i++) {
        shifted = shifted (i > 1 ? "," : "") sprintf("%.2f", values[i] + 40)
    }
    $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
    moved++
}

{ print }

END {
    if (!moved) {
        print "views_shifted_arc: no setup arc of axi_rready found" > "/dev/stderr"
        exit 1
    }
}
