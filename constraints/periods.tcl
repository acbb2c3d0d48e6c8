# ----------------------------------------------------------------------
# periods.tcl
# Clock periods and crossing bounds of each grade
# ----------------------------------------------------------------------

# The grade comes from BITPLANE_GRADE, a Tcl variable set by sign-off or an
# environment variable of the flow. Without it the block is release 1.0's.
if {[info exists ::BITPLANE_GRADE]} {
    set grade $::BITPLANE_GRADE
} elseif {[info exists ::env(BITPLANE_GRADE)]} {
    set grade $::env(BITPLANE_GRADE)
} else {
    set grade 117
}

# Setup uncertainty is 3% of the period, rounded up. A crossing is bounded
# to one fclk period, rounded down to 0.1 ns.
switch -- $grade {
    117 {
        set fclk_period    8.510
        set lclk_period   17.020
        set fclk_setup     0.256
        set lclk_setup     0.511
        set crossing_bound 8.500
    }
    135 {
        set fclk_period    7.407
        set lclk_period   14.814
        set fclk_setup     0.223
        set lclk_setup     0.445
        set crossing_bound 7.400
    }
    default {
        error "periods.tcl: no grade $grade"
    }
}
