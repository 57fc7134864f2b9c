# Libraries of the view sessions

# Read each corner's Liberty with the clock gates as the sign-off reads them
# The kit's ICG cells give their falling CLK to GCLK arc a condition that is always true once
# scan_en holds the gate open, and that then disables the plain arc as well, so in shift mode the
# registers behind a gate lose their clock. Each SEQ library is read from a copy without it.
proc views_read_liberty_freed_gates {corners} {
    set mended 0
    foreach corner $corners {
        set ::corner [string toupper $corner]
        foreach file [concat [liberty_files $::vt_base] [liberty_files $::vt_fast] [macro_liberty_files]] {
            if {[string match *_SEQ_* [file tail $file]]} {
                set handle [open $file]
                set text [read $handle]
                close $handle
                incr mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                set file [file join $::report_dir views_[file tail $file]]
                set handle [open $file w]
                puts -nonewline $handle $text
                close $handle
            }
            read_liberty -corner $corner $file
        }
    }
    if {$mended == 0} {
        flow_fail "no clock gate condition found in the SEQ libraries"
    }
    puts "clock gate arcs freed of their condition: $mended"
}
