# ----------------------------------------------------------------------------
# pending.tcl    Rows of signoff/pending and what they exempt
# ----------------------------------------------------------------------------

# A row is a key and its text. The text begins with the listed figure, which a measured figure may equal
# or better but never pass. A flat timing row's key names the top's folder, the kind, the mode and the
# corner (flat_timing_meq_slice_eco1_setup_func_ss), and its text names the endpoints that it covers
# ("-4.7 ps into u_corr/*sq_addr* ..."), as a pattern in which only * and ? are wild.

proc pending_rows {path} {
    set rows [dict create]
    if {![file readable $path]} { return $rows }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s*(.*)$} $line -> key text]} { error "pending: unparsed row: $line" }
        dict set rows $key $text
    }
    close $handle
    return $rows
}

proc pending_figure {key text} {
    if {![regexp {^(-?\d+(?:\.\d+)?)(?:\s|$)} $text -> figure]} {
        error "pending: $key does not begin with its figure"
    }
    return $figure
}

# Verdict on a measured slack miss: a list of "open" or "fail" and the reason.
proc slack_verdict {rows key value} {
    if {![dict exists $rows $key]} {
        return [list fail "$value ps, not in signoff/pending as $key"]
    }
    set figure [pending_figure $key [dict get $rows $key]]
    if {$value < $figure} {
        return [list fail "$value ps, worse than the $figure ps that signoff/pending lists as $key"]
    }
    return [list open "$value ps (pending $key at $figure ps)"]
}

# Verdict on a flat timing miss. Hold misses always fail. A setup miss is open only where its row gives
# a figure no better than the miss and a pattern that every failing endpoint matches.
proc flat_verdict {rows folder kind mode corner value endpoints} {
    set key flat_timing_${folder}_${kind}_${mode}_[string tolower $corner]
    set name "$kind WNS ${mode}_[string tolower $corner] is $value ps"
    if {$kind ne "setup"} {
        return [list fail "$name, and a $kind miss is never exempt"]
    }
    if {![dict exists $rows $key]} {
        return [list fail "$name, not in signoff/pending as $key"]
    }
    set text [dict get $rows $key]
    set figure [pending_figure $key $text]
    if {![regexp {^\S+\s+ps\s+into\s+(\S+)} $text -> pattern]} {
        error "pending: $key names no endpoints (\"<figure> ps into <pattern>\")"
    }
    if {$value < $figure} {
        return [list fail "$name, worse than the $figure ps that signoff/pending lists as $key"]
    }
    if {![llength $endpoints]} {
        return [list fail "$name, with no failing endpoint to match against $key"]
    }
    set glob [string map {[ \\[ ] \\] \\ \\\\} $pattern]
    set outside [lmap endpoint $endpoints {
        if {[string match $glob $endpoint]} continue
        set endpoint
    }]
    if {[llength $outside]} {
        return [list fail "$name, with [llength $outside] failing endpoints outside $pattern of $key, first [lrange $outside 0 2]"]
    }
    return [list open "$name at [llength $endpoints] endpoints into $pattern (pending $key at $figure ps)"]
}
