# Routability of the repaired placement, checked by laypnr before detailed routing

# check_routability routes a copy on the physical tracks, so it also sees the overflow that the
# reduced layer capacities of the global route only report as a warning.
set routability_report $::env(STAGE_DIR)/reports/routability.rpt
if {![check_routability -report_file $routability_report]} {
    error "route: the placement will not route clean, see $routability_report"
}
