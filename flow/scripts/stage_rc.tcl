# ----------------------------------------------------------------------------
# stage_rc.tcl
# Layer and via values of the layout stages
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform sets every via to a tenth of the technology LEF's, which left
# the routed levels' extracted resistance at 0.23 (tile) and 0.30 (top) of
# sign-off's, so the vias take the LEF's values, with which sign-off extracts.
# The values are also written into the database's cut layers, where the
# extraction of the later stages reads them. In kohm per cut.
foreach {via resistance} {
    Via1     20.0E-3
    Via2     20.0E-3
    Via3     20.0E-3
    Via4     20.0E-3
    TopVia1   4.0E-3
    TopVia2   2.2E-3
} {
    set_layer_rc -via $via -resistance $resistance
}
