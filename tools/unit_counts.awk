# Cells of each top-level instance, from a netlist of synth.tcl under SYNTH_UNITS=1
#
# awk -f tools/unit_counts.awk STAT NETLIST, where STAT is the run's report_cell_usage -flat

FNR == NR {
    if ($3 ~ /_ASAP7_75t_/ && $1 > 0) {
        area[$3] = $2 / $1
    }
    next
}

/^  [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\($/ {
    cell = $1
    if (!(cell in area)) {
        next
    }
    name = $2
    sub(/^\\/, "", name)
    unit = name ~ /[.\/]/ ? name : "(top level)"
    sub(/[.\/].*/, "", unit)
    units[unit] = 1
    if (cell ~ /^(BUF|HB)/) {
        buffers[unit]++
    } else if (cell ~ /^TIE/) {
        ties[unit]++
    } else {
        logic[unit]++
        if (cell ~ /^DFF/) {
            flops[unit]++
        }
    }
    cells_area[unit] += area[cell]
}

END {
    printf "%-20s %8s %8s %8s %6s %10s\n", "instance", "logic", "flops", "buffers", "ties", "area_um2"
    count = 0
    for (unit in units) {
        names[++count] = unit
    }
    for (i = 2; i <= count; i++) {
        for (j = i; j > 1 && names[j - 1] > names[j]; j--) {
            swap = names[j]
            names[j] = names[j - 1]
            names[j - 1] = swap
        }
    }
    for (i = 1; i <= count; i++) {
        unit = names[i]
        printf "%-20s %8d %8d %8d %6d %10.1f\n", unit, logic[unit], flops[unit], buffers[unit], ties[unit], cells_area[unit]
        total_logic += logic[unit]
        total_flops += flops[unit]
        total_buffers += buffers[unit]
        total_ties += ties[unit]
        total_area += cells_area[unit]
    }
    printf "%-20s %8d %8d %8d %6d %10.1f\n", "total", total_logic, total_flops, total_buffers, total_ties, total_area
}
