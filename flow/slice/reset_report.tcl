source flow/common/kit.tcl
source flow/common/extract.tcl
set ::clock_tree_built 1
open_stage $::env(RESET_ODB)
set block [ord::get_db_block]
set port $::env(RESET_PORT)

# bound on the depth: the tree's own levels, which the database records, and the port's buffers
if {[info exists ::env(RESET_DEPTH_LIMIT)]} {
    set limit $::env(RESET_DEPTH_LIMIT)
} else {
    set levels [odb::dbIntProperty_find $block reset_tree_levels]
    if {$levels eq "NULL"} {
        puts "FAIL reset: the database records no levels of a reset tree"
        exit 1
    }
    set limit [expr {[$levels getValue] + $::env(RESET_PORT_STAGES)}]
    set repeaters [odb::dbIntProperty_find $block noise_reset_repeaters]
    if {$repeaters ne "NULL"} {
        puts "reset: [$repeaters getValue] repeaters against crosstalk noise"
        set limit [expr {$limit + [$repeaters getValue]}]
    }
}

# parasitics of the stage
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
    read_corner_spefs $::env(RESET_SPEF)
} else {
    estimate_parasitics -$::env(RESET_ESTIMATE)
}

# walk the net from the port through buffers and inverters to the register pins
set depths {}
set kinds {}
set others {}
set buffers 0
set queue [list [list [[$block findBTerm $port] getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            incr buffers
            regsub {_?[0-9]+$} [$inst getName] {} kind
            dict incr kinds $kind
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            dict lappend depths $depth "[$inst getName]/RESET_B"
        } else {
            lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set levels [lsort -integer [dict keys $depths]]
set shallow [lindex $levels 0]
set deep [lindex $levels end]
set pins [llength [concat {*}[dict values $depths]]]
puts "reset: $pins reset pins, $buffers buffers, depth $shallow to $deep (spread [expr {$deep - $shallow}]), limit $limit"
foreach level $levels {
    puts [format "reset:   depth %2d  %5d pins" $level [llength [dict get $depths $level]]]
}
foreach kind [lsort [dict keys $kinds]] {
    puts [format "reset:   %-24s %5d buffers" $kind [dict get $kinds $kind]]
}
if {[llength $others]} {
    puts "reset: [llength $others] other loads, such as [lindex $others 0]"
}

# insertion delay at the slow corner, which gives the late arrivals
set start [get_property [get_ports $port] arrival_max_rise]
set latest 0.0
set earliest 1e9
set last ""
foreach pin [concat {*}[dict values $depths]] {
    set arrival [expr {[get_property [get_pins $pin] arrival_max_rise] - $start}]
    if {$arrival > $latest} {
        set latest $arrival
        set last $pin
    }
    set earliest [expr {min($earliest, $arrival)}]
}
puts [format "reset: insertion delay %.3f to %.3f ns, latest at %s" $earliest $latest $last]
report_checks -path_delay max -path_group asynchronous -format end -group_path_count 1 -digits 3
report_checks -path_delay min -path_group asynchronous -format end -group_path_count 1 -digits 3

if {$deep > $limit} {
    puts "FAIL reset: depth $deep exceeds $limit"
    exit 1
}
if {[llength $others]} {
    puts "FAIL reset: loads other than reset pins on the tree"
    exit 1
}
puts "pass reset: depth $deep within $limit"
