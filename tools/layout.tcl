# ----------------------------------------------------------------------------
# layout.tcl : laypnr options of the layout stages
# ----------------------------------------------------------------------------

# Extraction and router check
set extract_options     {-for_timing}
set route_check_options {-check_only}

# laypnr's repair_timing moves standing cells unless told not to, and its hold
# repair also pads ends that already meet the hold margin. In the test of
# flow/eco.tcl, 8 ends under the margin took 657 hold buffers on 656 ends
# without -hold_missed_only, and 9 with it.
set repair_setup_options {-skip_cell_moves}
set repair_hold_options  {-skip_cell_moves -hold_missed_only}
