# The kit's rules and the technology LEF's cuts as in flow/common/extract.tcl,
# with every coupling listed by its pair of nets.
source flow/common/extract.tcl

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} [cut_resistances [lindex $::env(EXTRACT_LEFS) 0]] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
        $found setResistance $ohms
    }
}

set prefix $::env(EXTRACT_PREFIX)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -pairs
write_spef ${prefix}_nominal.spef
dict for {corner scale} $::corner_capacitance {
    scale_spef ${prefix}_nominal.spef ${prefix}_$corner.spef $scale
}
file delete ${prefix}_nominal.spef
