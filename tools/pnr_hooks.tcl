# Router tool's own options for the flow

# Extraction that keeps its result despite opens and shorts, so that the rest is still timed
set extract_fault_options {-allow_connection_faults}

# Extraction handed to the timer alone, with no list of couplings
set extract_timing_options {-for_timing}

# Hold repair of the failing ends alone
set hold_repair_options {-hold_missed_only}

# Routing check of a routed design, without routing
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}
