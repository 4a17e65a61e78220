proc driving_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

proc driving_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set port [driving_port $net]
        if {$port ne ""} { return $port }
        set driver [driving_inst $net]
        if {$driver eq ""} break
        if {[$driver findITerm GATE] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Flops whose D comes straight from a flop on the other clock, from an
# asynchronous port or from a tie cell are the first stages of synchronizers.
# They stay out of the chains, so that no chain starts or ends on one.
proc synchronizer_first_stages {} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        set d [$inst findITerm D]
        if {$d eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$d getNet] eq "NULL"} continue
        set net [$d getNet]
        set driver [driving_inst $net]
        if {[driving_port $net] in {pwr_good rst_n hresetn}} {
            lappend stages [$inst getName]
        } elseif {$driver eq ""} {
            continue
        } elseif {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            lappend stages [$inst getName]
        } elseif {[$driver findITerm CLK] ne "NULL" && [clock_port $driver] ne [clock_port $inst]} {
            lappend stages [$inst getName]
        }
    }
    return $stages
}

proc glob_quote {name} {
    string map {\[ \\\[ \] \\\] * \\* ? \\?} $name
}
