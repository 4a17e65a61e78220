# mux-D scan for IHP SG13G2, by odb: swap after the floorplan, stitch by location after a global placement

set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# replace every flop by its scan twin, scan enable connected, scan data left open
proc scan_swap {scan_enable {exclude {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} continue
        if {[scan_excluded $name $exclude]} continue
        set twin [$db findMaster [dict get $::scan_twins $master_name]]

        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# scan flops of the block whose names match none of the patterns
proc scan_cells {{exclude {}}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[scan_excluded [$inst getName] $exclude]} continue
        lappend cells $inst
    }
    return $cells
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut the cells into one vertical strip a chain, of equal counts, and run each
# chain up the west half of its strip and down the east half, so that it starts
# and ends on the south edge. Returns the chain lengths.
proc scan_stitch {cells scan_inputs scan_outputs} {
    set block [ord::get_db_block]
    set chains [llength $scan_inputs]
    set placed {}
    foreach inst $cells {
        lappend placed [list $inst {*}[scan_center $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]

        set previous [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
        foreach entry [concat $up $down] {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port $previous [lindex $scan_outputs $chain] $chain
        lappend lengths [llength $strip]
    }
    return $lengths
}

proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# the RTL ties each scan output low. Remove that tie and drive the port from
# the chain through a buffer, which also keeps the port off the last flop's net.
proc scan_drive_port {net port chain} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2000}]
    $buffer setPlacementStatus PLACED
}

# scan cells in chain order from a scan input port. The repairs may put
# buffers or inverter pairs into a chain, so these are followed, and a cell
# reached through an odd number of inverters ends the trace.
proc scan_trace {scan_input} {
    set order {}
    set net [[[ord::get_db_block] findBTerm $scan_input] getNet]
    while {$net ne "NULL" && [llength $order] < 1000000} {
        set next [scan_next $net 0]
        if {$next eq ""} break
        lappend order $next
        set net [[$next findITerm Q] getNet]
    }
    return $order
}

proc scan_next {net inverted} {
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [scan_repeater [$iterm getInst]] output inverts
        if {$output eq ""} continue
        set found [scan_next [$output getNet] [expr {$inverted ^ $inverts}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# output pin of a buffer, delay cell or inverter, and whether it inverts
proc scan_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {_(buf|dlygate|inv)_} $master -> kind]} { return {} }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [list $iterm [expr {$kind eq "inv"}]] }
    }
    return {}
}

# whether the chain's last cell drives the scan output port, through repeaters
proc scan_reaches {inst port} {
    set nets [list [list [[$inst findITerm Q] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port && !$inverted} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [scan_repeater [$iterm getInst]] output inverts
            if {$output ne ""} { lappend nets [list [$output getNet] [expr {$inverted ^ $inverts}]] }
        }
    }
    return 0
}
