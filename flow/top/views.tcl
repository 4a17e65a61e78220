# Each corner needs a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_SLICE_LEF)
source flow/common/liberty.tcl
foreach lib $::env(VIEW_LIBS) {
    read_view_liberty $lib
}
read_db $::env(TOP_OUT)/final.odb
set_thread_count $::env(TOP_THREADS)

# the view's constraints carry no driving cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set start [clock seconds]
write_timing_model -library_name hdm_top_$corner $views/hdm_top_$corner.lib
puts "views: timing model of $corner in [expr {[clock seconds] - $start}] s"
if {$corner ne "slow_1p08V_125C"} {
    exit 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc lef_rect {box} {
    return "        RECT [join [lmap value $box {um $value}] { }] ;"
}

# pieces of box left after taking hole out of it
proc subtract {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
    return $pieces
}

proc subtract_all {boxes holes} {
    foreach hole $holes {
        set boxes [concat {*}[lmap box $boxes {subtract $box $hole}]]
    }
    return $boxes
}

# keep-out, the floorplan's only obstruction
set keepouts [lsort -unique [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $keepouts] != 1} {
    error "views: expected one keep-out box among the obstructions, found [llength $keepouts]"
}
set keepout [lindex $keepouts 0]

# TopMetal2 straps of each supply
set straps {}
foreach net {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    dict set straps $net [lsort -integer -index 1 [lsort -unique [dict get $straps $net]]]
}

# Each tap becomes a square of the strap's width on the strap under it. The
# taps are sign-off's power sources, read from the floorplan's list.
set taps {}
set file [open $::env(VIEW_TAPS)]
foreach line [split [read $file] "\n"] {
    if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} continue
    foreach {-> x y} [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $points] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set square {}
        foreach strap [dict get $straps $net] {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set half [expr {($y1 - $y0) / 2}]
                set square [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                break
            }
        }
        if {$square eq ""} {
            error "views: the $net tap at ([um $x], [um $y]) lies on no TopMetal2 strap of $net"
        }
        dict lappend taps $net $square
    }
}
close $file
foreach net {VDD VDD_SW VSS} {
    if {![dict exists $taps $net]} {
        error "views: $::env(VIEW_TAPS) lists no tap of $net"
    }
    puts "views: $net [llength [dict get $taps $net]] taps"
}

# The tool's abstract gives the signal pins with their antenna figures. Its
# supply pins (whole straps) and its obstructions are replaced.
set raw $::env(VIEW_WORK)/hdm_top_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lines [split [read $file] "\n"]
close $file

set head {}
set pins {}
set signal_pins 0
set in_pin 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set in_pin 1
        set pin [list $line]
        continue
    }
    if {$in_pin} {
        lappend pin $line
        if {$line eq "  END $name"} {
            set in_pin 0
            if {![regexp {USE (POWER|GROUND)} [join $pin "\n"]]} {
                lappend pins {*}$pin
                incr signal_pins
            }
        }
        continue
    }
    if {[llength $pins] || [regexp {^  OBS} $line]} break
    lappend head $line
}
if {![llength $pins]} {
    error "views: no signal pin in $raw"
}

set lef $head
lappend lef {*}$pins
foreach {net use} {VDD POWER VDD_SW POWER VSS GROUND} {
    lappend lef "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
    foreach square [dict get $taps $net] {
        lappend lef "    PORT" "      LAYER TopMetal2 ;" [lef_rect $square] "    END"
    }
    lappend lef "  END $net"
}

# obstructions up to TopMetal1 but the keep-out, and the straps outside their taps
lappend lef "  OBS"
set below [subtract $die_box $keepout]
set top_level [[[$block getTech] findLayer TopMetal2] getRoutingLevel]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} continue
    lappend lef "    LAYER [$layer getName] ;"
    foreach box $below {
        lappend lef [lef_rect $box]
    }
}
lappend lef "    LAYER TopMetal2 ;"
set all_taps [concat {*}[dict values $taps]]
foreach net {VDD VDD_SW VSS} {
    foreach box [subtract_all [dict get $straps $net] $all_taps] {
        lappend lef [lef_rect $box]
    }
}
lappend lef "  END" "END hdm_top" "END LIBRARY"

set file [open $views/hdm_top.lef w]
puts $file [join $lef "\n"]
close $file
puts "views: $signal_pins signal pins, keep-out [join [lmap value $keepout {um $value}] { }]"
