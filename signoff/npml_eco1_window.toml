# ============================================================================
# npml_eco1_window.toml : 1.1.1 power over the adapting window
# ============================================================================

# The 1.1.1 configuration with its power taken over the workload's steady
# part only, as the 1.2 configuration takes it. Only its power check is run
# (make power-window), to give the 1.1.1 figure that the 1.2 target starts
# from.
include = ["signoff/npml_eco1.toml"]
name    = "npml_eco1_window"

[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
