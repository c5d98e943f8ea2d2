# ROUTED TIMING REPAIR
# Extracts the routed wires, repairs setup and hold on them and routes the
# changed nets again.
proc repair_on_extracted_wires {setup_margin hold_margin rules route_time_limit} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $route_time_limit]
}

# WIRING CHECK
# Opens, shorts and pins outside the die, on the routed database.
proc report_routed_wiring {path} {
  write_report $path check_wiring
}

# HOLD REPAIR THAT ADDS ONLY WHAT IS MISSING
# Only ends below the margin get delay, and no cell is moved for it, so that
# an ECO changes as few cells as it can.
proc repair_missed_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
}
