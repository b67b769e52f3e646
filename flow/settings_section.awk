# ---------------------------------------------------------------------------
# settings_section.awk    Named sections of a settings file
# ---------------------------------------------------------------------------

BEGIN {
    count = split(sections, wanted, " ")
    for (i = 1; i <= count; i++) {
        want[wanted[i]] = 1
    }
}

/^# -+$/ {
    rule++
    next
}

rule % 2 == 1 && /^# / {
    title = substr($0, 3)
    keep = 0
    for (name in want) {
        if (index(title, name) == 1) {
            keep = 1
        }
    }
    next
}

keep {
    print
}
