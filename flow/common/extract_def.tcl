# Parasitics of a finished layout, from its DEF in a fresh session, as sign-off
# extracts them. The placer's own extraction gave the slice about 1% more
# capacitance than sign-off, which flat timing then read as 0.11 ns less setup
# slack than sign-off inside the slice.
source flow/common/extract.tcl
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_corners $::env(EXTRACT_PREFIX) [lindex $::env(EXTRACT_LEFS) 0] $::env(EXTRACT_RULES)
