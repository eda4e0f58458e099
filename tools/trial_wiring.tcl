# Opens, dead ends and loose joints of the routed wrapper, by the layout tool's own check

set wiring_faults [check_wiring -verbose]
