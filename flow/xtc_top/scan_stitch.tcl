# ============================================================================
# scan_stitch.tcl : the top's own scan chains, stitched by location
# ============================================================================
# Sourced by place.tcl after global placement. A chain never mixes clocks:
# the AXI slave's registers form one chain, and the core_clk registers share
# the other three, cut along the strip from west to east. Chains 0 to 63 are
# the lanes' own and are joined in the RTL.

set block       [ord::get_db_block]
set first_chain 64
set column      3.0

# Scan flops of one clock, as database instances
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops up one column and down the next, so links stay short
proc snake_order {flops} {
    global column
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set slot [expr {int([ord::dbu_to_microns $x] / $column)}]
        set rise [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $slot $rise $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $entry 2
    }
}

# Join one chain from its scan_in port through the flops to its scan_out port
proc stitch_chain {index flops} {
    global block
    set source [$block findBTerm "scan_in\[$index\]"]
    set net [$source getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $source connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $net
        }
    }

    # The RTL ties the top's scan outputs low until now
    set sink [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$sink getNet]
    $sink disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    $sink connect $net
    puts "scan_stitch: chain $index holds [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
set core_flops [snake_order [scan_flops_of core_clk]]
set axi_flops  [snake_order [scan_flops_of axi_clk]]

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[llength $core_flops] + [llength $axi_flops] != $scan_total} {
    error "scan_stitch: [llength $core_flops] core_clk and [llength $axi_flops] axi_clk flops of $scan_total"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set core_chains 3
set share [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set part [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    stitch_chain [expr {$first_chain + $chain}] $part
}
stitch_chain [expr {$first_chain + $core_chains}] $axi_flops
