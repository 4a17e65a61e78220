# each UPF command is printed as one line of JSON instead of carried out
set list_options {-elements -lib_cells -state -supplies -exclude_elements -ports}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_array {items} {
    set parts {}
    foreach item $items {
        lappend parts [json_string $item]
    }
    return "\[[join $parts ,]\]"
}

proc record {command arguments} {
    global list_options
    set fields [list "\"command\":[json_string $command]"]
    set positional {}
    set states {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {[string index $argument 0] ne "-" || [string is double -strict $argument]} {
            lappend positional $argument
            continue
        }
        set next [lindex $arguments [expr {$index + 1}]]
        if {$index + 1 >= [llength $arguments] || ([string index $next 0] eq "-" && ![string is double -strict $next])} {
            lappend fields "[json_string $argument]:true"
            continue
        }
        incr index
        if {$argument eq "-instance"} {
            set pairs {}
            foreach pair $next {
                lappend pairs [json_array $pair]
            }
            lappend fields "[json_string $argument]:\[[join $pairs ,]\]"
        } elseif {$argument eq "-state"} {
            lappend states [json_array $next]
        } elseif {$argument in $list_options} {
            lappend fields "[json_string $argument]:[json_array $next]"
        } else {
            lappend fields "[json_string $argument]:[json_string $next]"
        }
    }
    if {[llength $states]} {
        lappend fields "\"-state\":\[[join $states ,]\]"
    }
    lappend fields "\"positional\":[json_array $positional]"
    puts "{[join $fields ,]}"
}

foreach command {
    upf_version set_design_top set_scope create_supply_port create_supply_net create_supply_set
    connect_supply_net create_power_domain set_domain_supply_net associate_supply_set
    add_port_state add_power_state create_pst add_pst_state set_isolation set_isolation_control
    use_interface_cell map_isolation_cell set_level_shifter set_retention set_port_attributes
    create_power_switch load_upf
} {
    proc $command {args} "record $command \$args"
}

rename unknown tcl_unknown
proc unknown {args} {
    record unknown $args
}

source [lindex $argv 0]
