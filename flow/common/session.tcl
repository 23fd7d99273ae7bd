# ============================================================================
# session.tcl : kit views, corners, wire values and hooks for a layout session
# ============================================================================
# Sourced from the project root by every layout stage.

source flow/common/kit.tcl

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# FLOW_HOOKS names a file of settings for the layout tool in use. A stage
# calls flow_hook POINT at fixed points, which runs hook_POINT if the file
# defines it, and adds [hook_options STEP] to some commands, the options that
# the file's options_STEP returns.
proc flow_hook {point} {
    if {[info commands ::hook_$point] ne ""} {
        ::hook_$point
    }
}

proc hook_options {step} {
    if {[info commands ::options_$step] ne ""} {
        return [::options_$step]
    }
    return {}
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner is read plainly. Several get a scene each, named after the corner.
proc read_kit {corners} {
    global kit_tech_lef kit_cell_lefs kit_dont_use_layout
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [kit_libs [lindex $corners 0]] {
            read_liberty $lib
        }
        set_dont_use $kit_dont_use_layout
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $kit_dont_use_layout
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform's layer values stand, but its clock wires are estimated at
# 51 ohm/um. Trees are built on M5 at 19 ohm/um, so clock nets take M5.
proc read_wire_values {} {
    global kit_rc_script
    source $kit_rc_script
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Each stage ends with both views: the .odb to restart from, the DEF for other
# readers of the layout.
proc save_stage {folder name} {
    write_db  [file join $folder $name.odb]
    write_def [file join $folder $name.def]
}
