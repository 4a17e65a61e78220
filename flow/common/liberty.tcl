# Each Liberty file is read through here and logged, so that make can hold
# every stage of a build to one view set (flow/check_liberty.py).
proc read_view_liberty {args} {
    set path [file normalize [lindex $args end]]
    file mkdir [file dirname $::env(LIBERTY_LOG)]
    set log [open $::env(LIBERTY_LOG) a]
    puts $log "$path [file tail [info script]]"
    close $log
    read_liberty {*}$args
}
