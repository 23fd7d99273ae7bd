# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================
# Sourced by floorplan.tcl. Every DFFHQN becomes the SDFH of the same drive
# and flavour, under the same name, with SE on scan_en. SI stays open until
# the chains are stitched by location. The reset synchronizers' stages are
# DFFASRHQN, which have no scan twin, and stay as they are.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $kit_scan_twin $plain]} {
        if {[string match DFF* $plain]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster [dict get $kit_scan_twin $plain]]

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, [llength $kept] left plain"
foreach name [lsort $kept] {
    puts "scan_swap:   plain $name"
}
