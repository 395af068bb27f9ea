# Cell counts of a gatesyn netlist by kind and flavour

$3 ~ /_ASAP7_75t_|^fake/ {
    count = $1
    cell = $3
    total += count
    area += $2
    if (cell ~ /^fake/) { kind = "macros" }
    else if (cell ~ /^(DFF|SDF|ASYNC)/) { kind = "flops" }
    else if (cell ~ /^(DHL|DLL)/) { kind = "latches" }
    else if (cell ~ /^ICG/) { kind = "clock_gates" }
    else if (cell ~ /^BUF/) { kind = "buffers" }
    else if (cell ~ /^INV/) { kind = "inverters" }
    else if (cell ~ /^TIE/) { kind = "ties" }
    else { kind = "logic" }
    kinds[kind] += count
    if (cell ~ /_SL$/) { flavours["SLVT"] += count }
    else if (cell ~ /_L$/) { flavours["LVT"] += count }
    else if (cell ~ /_R$/) { flavours["RVT"] += count }
}

END {
    printf "cells %d\n", total
    printf "area_um2 %.1f\n", area
    split("flops latches clock_gates buffers inverters ties logic macros", order, " ")
    for (i = 1; i <= 8; i++) printf "%s %d\n", order[i], kinds[order[i]]
    standard = total - kinds["macros"]
    split("LVT RVT SLVT", names, " ")
    for (i = 1; i <= 3; i++) printf "%s %d (%.1f%% of standard cells)\n", names[i], flavours[names[i]], standard ? 100 * flavours[names[i]] / standard : 0
}
