# Vasteras-PAPR routing and final views

# Fill
# Decaps come first, so that the filler takes only the gaps that they leave. Each flavour gets its
# own fill, because the placer matches a gap to the implant of the cells on either side.
set fill_cells {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# Extraction for the flow's own final timing
set extraction_rules rcx_patterns.rules
