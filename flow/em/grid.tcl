# current in every piece of a level's supply grid, and the grid's own shapes
# for the check that holds each piece to its limit
set out $::env(EM_OUT)
set volts $::env(EM_VOLTS)

foreach lef $::env(EM_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# supply voltages
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# instance powers, by name as the power table writes it (without escapes)
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set table [open $::env(EM_POWER)]
gets $table
set missing 0
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $names $name]} {
        if {[incr missing] <= 10} { puts "em: no instance $name in the layout" }
        continue
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    set total [expr {$total + $watts}]
    dict unset names $name
}
close $table
puts [format "em: power set on instances, %.3f mW in all" [expr {$total * 1e3}]]
if {$missing} {
    puts "em: FAIL $missing instances of the power table are not in the layout"
    exit 1
}
if {[dict size $names]} {
    puts "em: FAIL [dict size $names] instances of the layout have no power, for example [lrange [dict keys $names] 0 4]"
    exit 1
}

# the grid's shapes: wires with their box, vias with their cut count and the box of their cuts
proc write_shapes {net file} {
    set tech [ord::get_db_tech]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $file [join [list wire [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] \t]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} continue
                if {[$layer getType] eq "CUT"} {
                    lappend cuts $shape
                } else {
                    puts $file [join [list wire [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] 0] \t]
                }
            }
            if {![llength $cuts]} {
                puts $file [join [list via unknown [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] \t]
                continue
            }
            set x0 [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts {$cut xMin}]]}]
            set y0 [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]}]
            set x1 [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts {$cut xMax}]]}]
            set y1 [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]}]
            puts $file [join [list via [[[lindex $cuts 0] getTechLayer] getName] $x0 $y0 $x1 $y1 [llength $cuts]] \t]
        }
    }
    # supply pins of macros and blocks, as wires of their own
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set x0 [$geometry xMin]
                set y0 [$geometry yMin]
                set x1 [$geometry xMax]
                set y1 [$geometry yMax]
                switch $orient {
                    R0 { }
                    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                    R180 {
                        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                    }
                    default {
                        puts "em: FAIL [$inst getName] is placed $orient, which the pin shapes are not mapped for"
                        exit 1
                    }
                }
                puts $file [join [list pin [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}] 0] \t]
            }
        }
    }
}

foreach name $::env(EM_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "em: FAIL no net $name"
        exit 1
    }
    set start [clock seconds]
    analyze_power_grid -net $name -vsrc $out/$name.vsrc -enable_em -em_outfile $out/$name.em.csv \
        -error_file $out/$name.grid_errors.txt
    set file [open $out/$name.shapes.tsv w]
    puts $file "# dbu $dbu"
    write_shapes $net $file
    close $file
    puts "em: $name analysed in [expr {[clock seconds] - $start}] s"
}
