source flow/common/kit.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)
open_stage $results/2_floorplan.odb
set block [ord::get_db_block]

# each bank's address, data and capture registers, its BIST comparator and
# its tie cells stay in a band along the macro's pin edge
source flow/slice/banks.tcl

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] yMin] $inst] }
}
set macros [lmap entry [lsort -integer -decreasing -index 0 $macros] {lindex $entry 1}]
set outer_top [[lindex $macros 0] getBBox]
set inner_top [[lindex $macros 1] getBBox]
set inner_bottom [[lindex $macros 2] getBBox]
set outer_bottom [[lindex $macros 3] getBBox]
set channel [expr {[$outer_top yMin] - [$inner_top yMax]}]
set bands [list \
    [list [$inner_top yMax] [$outer_top yMin]] \
    [list [expr {[$inner_top yMin] - $channel}] [$inner_top yMin]] \
    [list [$inner_bottom yMax] [expr {[$inner_bottom yMax] + $channel}]] \
    [list [$outer_bottom yMax] [$inner_bottom yMin]]]
foreach macro $macros band $bands bank {0 1 2 3} {
    set region [odb::dbRegion_create $block bank_band_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [lindex $band 0] [$core xMax] [lindex $band 1]
    set group [odb::dbGroup_create $region bank_cells_$bank]
    foreach cell [bank_cells $macro] {
        $group addInst $cell
    }
    puts "bank [$macro getName]: [llength [$group getInsts]] cells in its band"
}

# first placement, for the chain order
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

set lengths [scan_stitch [scan_cells] {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
puts "scan chains of [join $lengths {, }] cells"

# the read data leaves about 1.27 ns for skew and wire at the slow corner, so
# each A_DOUT capture register is set in the rows at the macro's pin edge,
# in order of its pin, and fixed there, and the repairs keep off the net
# from the pin. Two rows hold the 64 of a bank.
proc capture_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend found [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
            }
        }
    }
    lsort -integer -index 0 $found
}

proc edge_rows {macro count} {
    set box [$macro getBBox]
    set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 1] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set upward [expr {[$macro getOrient] eq "MX"}]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$upward && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        } elseif {!$upward && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] {lindex $entry 1}
}

foreach macro $macros {
    set rows [edge_rows $macro 2]
    set free [lmap row $rows {[$row getBBox] xMin}]
    foreach entry [capture_registers $macro] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row $rows next $free index {0 1} {
            set site [[$row getSite] getWidth]
            set x0 [[$row getBBox] xMin]
            set x [expr {max($next, $x0 + (($pin_x - $width / 2 - $x0) / $site) * $site)}]
            if {$best eq "" || abs($x - $pin_x) < abs([lindex $best 0] - $pin_x)} {
                set best [list $x $index $row]
            }
        }
        lassign $best x index row
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset free $index [expr {$x + $width}]
        set_dont_touch [[$inst findITerm D] getNet]
    }
}

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)
global_connect
estimate_parasitics -placement

# every endpoint constrained, and both supplies whole from pins to macros
check_setup -verbose > $::env(REPORTS_DIR)/gpl_check_setup.rpt
if {[file size $::env(REPORTS_DIR)/gpl_check_setup.rpt] > 0} {
    error "the constraints leave gaps, see gpl_check_setup.rpt"
}
check_power_grid -net VDD_SW -floorplanning
check_power_grid -net VSS -floorplanning

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
write_db $results/3_1_gpl.odb
write_def $results/3_1_gpl.def
write_verilog $results/3_1_gpl.v
