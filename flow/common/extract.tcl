# parasitics of the routed layout at each corner. The kit gives one set of
# extraction rules, so the slow corner takes their capacitance 12% up
# (maximum RC) and the fast corner 12% down (minimum RC), as the
# specification's corners do. Cuts take the technology LEF's resistance,
# which the stock wire settings replace with their own estimate.
proc cut_resistances {tech_lef} {
    set values {}
    set layer ""
    set cut 0
    set lef [open $tech_lef]
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $lef
    if {![dict size $values]} {
        error "no cut resistance found in $tech_lef"
    }
    return $values
}

set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "$source has no *C_UNIT line"
    }
}

# writes PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef
proc extract_corners {prefix tech_lef rules} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [cut_resistances $tech_lef] {
        set found [$tech findLayer $layer]
        if {$found ne "NULL"} {
            $found setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_nominal.spef
    dict for {corner scale} $::corner_capacitance {
        scale_spef ${prefix}_nominal.spef ${prefix}_$corner.spef $scale
    }
    file delete ${prefix}_nominal.spef
}

# each scene takes the file of its corner
proc read_corner_spefs {prefix} {
    foreach scene [sta::scenes] {
        read_spef -keep_capacitive_coupling -corner [$scene name] ${prefix}_[lindex [split [$scene name] _] end].spef
    }
}

# The layout tool's own extraction of the database gave nets 2 to 4% more
# capacitance than sign-off's extractor gives from the DEF, and the slice's
# last repair then read 0.11 ns less setup on sign-off's worst path. Repairs on
# extracted wires therefore take their parasitics from sign-off's extractor,
# run on a DEF of the session's layout, which is kept as PREFIX.def.
proc extract_corners_from_def {prefix lefs rules} {
    write_def ${prefix}.def
    exec env EXTRACT_DEF=${prefix}.def EXTRACT_PREFIX=$prefix EXTRACT_LEFS=$lefs EXTRACT_RULES=$rules \
        openroad -no_splash -no_init -threads 4 -exit flow/common/extract_def.tcl > ${prefix}_extract.log 2>@1
    foreach corner [dict keys $::corner_capacitance] {
        if {![file exists ${prefix}_$corner.spef]} {
            error "extraction of ${prefix}.def wrote no ${prefix}_$corner.spef"
        }
    }
}
