# Open items of the project's own checks, from signoff/pending

set pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]

# The figure that the row of key allows, or "" when no row names it. Such a row
# is the key, the listed figure and the reason.
proc pending_figure {key} {
    if {![file readable $::pending_file]} {
        return ""
    }
    set handle [open $::pending_file]
    set rows [split [read $handle] "\n"]
    close $handle
    foreach row $rows {
        if {![regexp {^(\S+)(.*)$} $row -> name rest] || $name ne $key} {
            continue
        }
        if {![regexp {^\s+(\S+)\s+\S} $rest -> figure] || ![string is double -strict $figure]} {
            error "the row $key of $::pending_file needs a figure and a reason"
        }
        return $figure
    }
    return ""
}
