# ============================================================================
# synth.tcl : gatesyn script for either level
# ============================================================================
# Run from the project root as `gatesyn tools/synth.tcl`. The level is given
# by the environment, which tools.mk fills in:
#   SYNTH_TOP        top module
#   SYNTH_SOURCES    RTL files
#   SYNTH_SDC        constraints of the functional mode
#   SYNTH_OUTPUT     netlist to write
#   SYNTH_REPORTS    folder for reports
#   SYNTH_STAGES     folder for the inner stages that guide eqcheck
#   SYNTH_THREADS    thread count
#   SYNTH_BLACKBOXES modules kept as instances (optional)
#   SYNTH_MACRO_LIBS, SYNTH_MACRO_LEFS  views of macros and blocks (optional)
#   SYNTH_FLAVOURS   threshold flavours, RVT first (optional)
#   SYNTH_EFFORT     gatesyn effort (optional)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top      [setting SYNTH_TOP]
set sources  [setting SYNTH_SOURCES]
set sdc      [setting SYNTH_SDC]
set output   [setting SYNTH_OUTPUT]
set reports  [setting SYNTH_REPORTS]
set stages   [setting SYNTH_STAGES]
set threads  [setting SYNTH_THREADS]
set effort   [setting SYNTH_EFFORT medium]
set blackboxes  [setting SYNTH_BLACKBOXES " "]
set macro_libs  [setting SYNTH_MACRO_LIBS " "]
set macro_lefs  [setting SYNTH_MACRO_LEFS " "]
set kit_flavours [setting SYNTH_FLAVOURS "R L"]

source flow/common/kit.tcl
file mkdir $reports

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the units (ps, fF), so macros come last.
foreach lib [kit_libs SS] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $kit_dont_use

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
}

set_tie_cells -high $kit_tie_high -low $kit_tie_low

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth cancels on port paths as it does between registers.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Rules for sign-off and equivalence
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check and eqcheck pair every register with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options {}
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $effort -stages $stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                   > [file join $reports synth_results.txt]
report_cell_usage                > [file join $reports synth_cells.txt]
report_estimate -path_count 4    > [file join $reports synth_estimate.txt]
report_checks -path_count 20     > [file join $reports synth_paths.txt]
write_register_record [file join $reports synth_registers.tsv]

# Cells by kind, for the plan's count of logic without buffers and ties
set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0]
set area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $kind]} {
        dict incr counts ties
    } elseif {[regexp {^(DFF|SDF)} $kind]} {
        dict incr counts flops
    } elseif {[string match ICG* $kind]} {
        dict incr counts clock_gates
    }
}
set summary [open [file join $reports synth_summary.txt] w]
dict for {kind count} $counts {
    puts $summary [format "%-12s %d" $kind $count]
}
puts $summary [format "%-12s %d" logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "%-12s %.1f" area_um2 $area]
puts $summary [format "%-12s %.1f" slack_ps [worst_slack -max]]
close $summary
write_netlist $output
