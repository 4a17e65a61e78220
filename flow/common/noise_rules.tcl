# Spacing against crosstalk for the named nets only. The rule doubles the
# spacing on Metal2 to Metal5 and keeps the width, so a net takes about one
# extra track beside each of its wires. Give it to the nets that the noise
# report lists for spacing, never to whole trees: the slice's pin channels
# are close to full.
proc noise_spacing_rule {nets} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule noise_spacing] eq "NULL"} {
        create_ndr -name noise_spacing -spacing {Metal2:Metal5 *2}
    }
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            error "noise_spacing_rule: no net $name"
        }
        assign_ndr -ndr noise_spacing -net $name
    }
}

# Stronger drivers for the named nets, by a map of masters such as
# {sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4}. It must run ahead of a
# legalization, since the larger cells are wider.
proc noise_stronger_drivers {nets masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "noise_stronger_drivers: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $masters $master]} {
                $inst swapMaster [$db findMaster [dict get $masters $master]]
            }
        }
    }
}

# Drivers of quiet nets that the noise check of the routed layout found over
# their margin, each upsized to the size that the check names (lines of net,
# instance, cell, new cell). They are kept from later sizing, which would
# otherwise take them back for area.
proc noise_apply_fixes {path} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set file [open $path]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        lassign [split $line "\t"] net name cell stronger
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "noise_apply_fixes: no instance $name"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "noise_apply_fixes: $name is [[$inst getMaster] getName], not $cell"
        }
        set master [$db findMaster $stronger]
        if {$master eq "NULL"} {
            error "noise_apply_fixes: no cell $stronger"
        }
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr count
    }
    close $file
    puts "noise: $count drivers upsized"
}
