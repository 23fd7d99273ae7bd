# ============================================================================
# bumps.tcl : supply bump pattern over the M9 straps
# ============================================================================
# Sourced once a database is read. The block sits under an area array of
# micro-bumps, 43.2 um apart along each row (one on every strap of a net)
# and in six rows. Rows alternate between VDD and VSS, so each VDD bump has
# its VSS neighbours 21.6 um across and 23 um up or down, 31 um away, and
# both nets have a row over the south strip, where most of the top's own
# cells stand. A bump's pad is 16 um across, and it feeds its strap at four
# points 4 um apart under the pad.

set bump_rows      6
set bump_pad_feeds {-6.0 -2.0 2.0 6.0}

# x of the centre of each M9 strap of a net, in um
proc m9_straps {net_name} {
    set straps {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    lsort -real -unique $straps
}

# Feed points {x y} of a net, in um: VDD takes the even rows, VSS the odd
proc bump_feeds {net_name} {
    global bump_rows bump_pad_feeds
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    set feeds {}
    for {set row $parity} {$row < $bump_rows} {incr row 2} {
        set y [expr {$height * (2 * $row + 1) / (2.0 * $bump_rows)}]
        foreach x [m9_straps $net_name] {
            foreach offset $bump_pad_feeds {
                lappend feeds [list $x [expr {$y + $offset}]]
            }
        }
    }
    return $feeds
}
