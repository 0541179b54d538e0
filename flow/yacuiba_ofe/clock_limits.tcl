# ----------------------------------------------------------------------------
# clock_limits.tcl
# Limits of the top's clock tree
# ----------------------------------------------------------------------------

set tap_spread_limit   0.080
set insertion_limit    5.1
set skew_limit         0.6
set hold_area_limit    10.0
