# Copies a SPEF without the first net that has both a driving and a loading cell pin

/^\*D_NET / {
    block = $0 "\n"
    inside = 1
    driver = 0
    load = 0
    next
}

inside {
    block = block $0 "\n"
    if ($1 == "*I" && $3 == "O") driver = 1
    if ($1 == "*I" && $3 == "I") load = 1
    if ($1 == "*END") {
        inside = 0
        if (driver && load && !dropped) {
            dropped = 1
            print "dropped " substr(block, 1, index(block, "\n") - 1) > "/dev/stderr"
        } else {
            printf "%s", block
        }
    }
    next
}

{ print }
