# ============================================================================
# regions.tcl : port registers held next to their pins
# ============================================================================
# Sourced by floorplan.tcl after the scan swap, which makes the flops anew.
# The registers behind the lane's four pin groups get regions beside those
# pins. The capture and detector strips keep every bundle path short and
# alike, for the capture band and skew. The crossbar registers leave the
# crossbar its cycle. Other cells may enter the regions too, so port and hold
# buffers find room next to the registers.

set block [ord::get_db_block]

# Span in x (um) of the pins of some port patterns
proc pin_span {patterns} {
    set xs {}
    foreach port [get_ports $patterns] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# A region over box {x0 y0 x1 y1} (um, clipped to the core) for the flops
# whose names match one of the patterns
proc keep_in_region {name patterns box} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([ord::microns_to_dbu $x0], [$core xMin])}]
    set y0 [expr {max([ord::microns_to_dbu $y0], [$core yMin])}]
    set x1 [expr {min([ord::microns_to_dbu $x1], [$core xMax])}]
    set y1 [expr {min([ord::microns_to_dbu $y1], [$core yMax])}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]

    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "regions: no flop for $name"
    }
    puts [format "regions: %-10s %4d flops in %.1f x %.1f um" $name $count \
        [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

set core      [$block getCoreArea]
set core_top  [ord::dbu_to_microns [$core yMax]]
set core_base [ord::dbu_to_microns [$core yMin]]
set reach     2.0

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# 30 rows take the 480 capture flops at about 45%, 24 rows the 384 detector
# flops at about 55%, leaving room for the port buffers and hold padding. The
# two strips meet halfway between the last input pin and the first output.
lassign [pin_span {soft_in[*] dec_in[*]}] bundle_left bundle_right
lassign [pin_span {det_out[*]}] detector_left detector_right
set north_split [expr {($bundle_right + $detector_left) / 2}]

keep_in_region capture {u_capture.cap_q*} \
    [list [expr {$bundle_left - $reach}] [expr {$core_top - 30 * $kit_row_height}] $north_split $core_top]
keep_in_region detector {u_fir.det_q*} \
    [list $north_split [expr {$core_top - 24 * $kit_row_height}] [expr {$detector_right + $reach}] $core_top]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The aggressor registers and the decision half of the read register, with
# its valid bit, sit over the crossbar pins in 24 rows, which leaves room for
# the port buffers and for the larger flops that repair may choose. The two
# meet at core_clk, which stands between their pins.
set decision_bits {}
for {set bit 384} {$bit < 480} {incr bit} {
    lappend decision_bits "u_ebuf.eb_q\\\[$bit\\\]*"
}
lappend decision_bits {u_ebuf.running*}

set aggressor_left [lindex [pin_span {xb_agg_in[*] xb_agg_valid_in[*]}] 0]
set decision_right [lindex [pin_span {xb_dec_out[*] xb_valid_out}] 1]
set south_split [lindex [pin_span core_clk] 0]
set south_top   [expr {$core_base + 24 * $kit_row_height}]

keep_in_region aggressor {u_fir.agg_q*} \
    [list [expr {$aggressor_left - $reach}] $core_base $south_split $south_top]
keep_in_region decision $decision_bits \
    [list $south_split $core_base [expr {$decision_right + $reach}] $south_top]
