# Sourced by the level's script, which opens the final database with its
# parasitics and sets eco_out, eco_fill, eco_bottom and eco_top.

proc lap {label} {
    set now [clock milliseconds]
    puts [format "eco time: %-22s %7.1f s" $label [expr {($now - $::eco_clock) / 1000.0}]]
    set ::eco_clock $now
}

proc net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    list $driver $loads
}

set ::eco_clock [clock milliseconds]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set min_slack $::env(ECO_MIN_SLACK)
set max_loads $::env(ECO_MAX_LOADS)

# spare buffers still on their tie
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_buf$} [$inst getName]]} continue
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL" && [string match spare_*_lo [[$input getNet] getName]]} {
        lappend spares $inst
    }
}
puts "eco: [llength $spares] spare buffers on their tie"

# Candidate nets have one cell driver, a few cell loads and plain names, carry
# no clock and no scan, are not kept, and have the setup and hold slack given.
# The one nearest to a spare buffer is taken.
set best {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] || [string match spare_* $name] || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
    lassign [net_pins $net] driver loads
    if {[llength $driver] != 1 || [llength $loads] < 1 || [llength $loads] > $max_loads} continue
    set masters [list [[$driver getInst] getMaster]]
    foreach load $loads {
        lappend masters [[$load getInst] getMaster]
    }
    set plain 1
    foreach master $masters {
        if {[$master isBlock] || [$master getType] ne "CORE"} { set plain 0 }
    }
    foreach load $loads {
        if {[[$load getMTerm] getName] in {SCD SCE CLK}} { set plain 0 }
    }
    if {!$plain} continue
    set pins [get_pins -of_objects [get_nets $name]]
    if {[llength [get_pins -quiet -of_objects [get_nets $name] -filter is_clock]]} continue
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && $setup ne "INF"} { set worst_setup [expr {min($worst_setup, $setup)}] }
        if {$hold ne "" && $hold ne "INF"} { set worst_hold [expr {min($worst_hold, $hold)}] }
    }
    if {$worst_setup < $min_slack || $worst_hold < 0.1 || $worst_setup > 1e8} continue
    lassign [[$driver getInst] getLocation] x y
    foreach spare $spares {
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $spare $worst_setup $worst_hold]
        }
    }
}
if {$best eq ""} {
    error "eco: no net with [format %.1f $min_slack] ns of setup slack near a spare buffer"
}
lassign $best distance net spare setup hold
set name [$net getName]
set tie [[$spare findITerm A] getNet]
lassign [net_pins $net] driver loads
puts [format "eco: net %s, driver %s, %d loads, setup %.3f ns, hold %.3f ns" $name \
    [[$driver getInst] getName]/[[$driver getMTerm] getName] [llength $loads] $setup $hold]
puts [format "eco: spare %s, %.1f um from the driver" [$spare getName] [expr {double($distance) / $units}]]
lap select

# The buffer is taken off its tie, its input joins the net and its output
# drives the old loads on a new net. No placement command runs, so every cell
# and the fill stay where they are.
global_route -start_incremental
unset_dont_touch [get_cells [$spare getName]]
unset_dont_touch [get_nets [$tie getName]]
set output_net [odb::dbNet_create $block ${name}_eco]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
foreach load $loads {
    $load disconnect
    $load connect $output_net
}
[$spare findITerm X] connect $output_net
set touched [list $net $output_net $tie]
foreach touched_net $touched {
    if {[$touched_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched_net getWire]
    }
}
puts "eco: touched nets [lmap touched_net $touched {$touched_net getName}]"
lap edit

global_route -end_incremental
lap global_route

detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top \
    -output_drc $eco_out/eco_drc.rpt -or_seed 1
lap detailed_route

# An antenna violation on a touched net is mended with a spare diode of the
# nearest group or with a jumper to a higher metal, never with new diodes.
set violations [check_antennas -report_file $eco_out/eco_antennas.rpt]
puts "eco: antenna violations $violations"
lap check_antennas

write_def $eco_out/final.def
write_verilog -remove_cells $eco_fill $eco_out/final.v
write_db $eco_out/6_final.odb
lap write

foreach touched_net $touched {
    set wire [$touched_net getWire]
    set length 0
    if {$wire ne "NULL"} {
        set length [expr {double([$wire getLength]) / $units}]
    }
    puts [format "eco: routed %-40s %8.1f um" [$touched_net getName] $length]
}
