# ============================================================================
# scan_stitch.tcl : first placement and scan chains stitched by location
# ============================================================================
source flow/common/session.tcl

set build [file normalize $::env(LANE_BUILD)]

read_kit SS
read_db [file join $build floorplan.odb]
read_sdc constraints/xtc_lane.func.sdc
read_wire_values
flow_hook constraints

set block [ord::get_db_block]

# ============================================================================
# First placement
# ============================================================================
# Only the flops' places matter here: they order the chains. The timed
# placement that follows starts from these places.
set place_density 0.62
global_placement -density $place_density {*}[hook_options first_placement]

# ============================================================================
# Chains
# ============================================================================
# The chains keep to one clock domain each, so shift never crosses between
# lane_clk and core_clk. The eight chains are shared out between the two
# domains so that the longest chain is as short as it can be.
set chain_count 8
set band_height 2.16

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Snake through bands of rows: x rising in even bands, falling in odd ones
proc snake {flops band direction} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend keyed [list [expr {int($y / $band)}] $x $inst]
    }
    set order {}
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {$direction eq "down"} {
        set bands [lreverse $bands]
    }
    set turn 0
    foreach level $bands {
        set row [lsearch -all -inline -index 0 $keyed $level]
        set row [lsort -integer -index 1 [expr {$turn % 2 ? "-decreasing" : "-increasing"}] $row]
        foreach item $row {
            lappend order [lindex $item 2]
        }
        incr turn
    }
    return $order
}

# A chain runs up the west half of its stripe and back down the east half,
# so that it starts and ends near the south edge, where its pins are.
proc stripe_chains {flops count band} {
    set keyed [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
    set total  [llength $keyed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lmap item [lrange $keyed $first $last] {lindex $item 1}]
        set middle [expr {[llength $stripe] / 2}]
        set west [lrange $stripe 0 [expr {$middle - 1}]]
        set east [lrange $stripe $middle end]
        lappend chains [concat [snake $west $band up] [snake $east $band down]]
    }
    return $chains
}

set lane_flops [scan_flops lane_clk]
set core_flops [scan_flops core_clk]

set best {}
for {set lane_chains 1} {$lane_chains < $chain_count} {incr lane_chains} {
    set core_chains [expr {$chain_count - $lane_chains}]
    set longest [expr {max(([llength $lane_flops] + $lane_chains - 1) / $lane_chains,
                           ([llength $core_flops] + $core_chains - 1) / $core_chains)}]
    if {$best eq "" || $longest < [lindex $best 1]} {
        set best [list $lane_chains $longest]
    }
}
set lane_chains [lindex $best 0]
set core_chains [expr {$chain_count - $lane_chains}]

set chains [concat [stripe_chains $lane_flops $lane_chains $band_height] \
                   [stripe_chains $core_flops $core_chains $band_height]]

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# Each first stage of the pointer synchronizer is followed in its chain by its
# own second stage, so a chain never ends on a first stage and the metastable
# output reaches no other flop, not even through SI.
set first_stages [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match {u_ebuf.u_wgray_sync.meta_q*} $name] ? $name : [continue]}
}]]
foreach first $first_stages {
    set second [string map {.meta_q .q} $first]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set names [lmap inst [lindex $chains $index] {$inst getName}]
        set at [lsearch -exact $names $first]
        if {$at < 0} continue
        set from [lsearch -exact $names $second]
        if {$from < 0} {
            error "scan_stitch: $second is not in the chain of $first"
        }
        set chain [lindex $chains $index]
        set moved [lindex $chain $from]
        set chain [lreplace $chain $from $from]
        if {$from < $at} {
            incr at -1
        }
        set chain [linsert $chain [expr {$at + 1}] $moved]
        lset chains $index $chain
    }
}

# ============================================================================
# Stitching
# ============================================================================
# SI of each flop joins the QN net of the one before. scan_in drives the first
# SI. The buffer that held scan_out at 0 is moved onto the last QN, so every
# scan output keeps a buffer of its own.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
        $iterm connect $net
    }
    return $net
}

set ties {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    [[lindex $chain 0] findITerm SI] connect $scan_in
    for {set link 1} {$link < [llength $chain]} {incr link} {
        [[lindex $chain $link] findITerm SI] connect [output_net [lindex $chain [expr {$link - 1}]]]
    }

    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$scan_out getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCoreAutoPlaceable]} {
        error "scan_stitch: scan_out\[$index\] has no buffer to take over"
    }
    set buffer [$driver getInst]
    set input  [lindex [lmap iterm [$buffer getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set tie_net [$input getNet]
    lappend ties $tie_net
    $input disconnect
    $input connect [output_net [lindex $chain end]]

    set domain [expr {$index < $lane_chains ? "lane_clk" : "core_clk"}]
    puts [format "scan_stitch: chain %d on %s, %d flops, %s to %s" $index $domain [llength $chain] \
        [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
}

# Tie cells left without a load go
foreach net [lsort -unique $ties] {
    if {[$net getITermCount] == 1} {
        set tie [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

set open_si 0
foreach inst [concat $lane_flops $core_flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_si
    }
}
if {$open_si} {
    error "scan_stitch: $open_si scan flops have no SI"
}

save_stage $build scan
