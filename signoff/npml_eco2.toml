# ============================================================================
# npml_eco2.toml : sign-off configuration of the 1.2 ECO layout
# ============================================================================

include = ["signoff/npml.limits.toml", "signoff/npml_eco2_frozen.toml", "signoff/npml_eco_design.toml"]
design  = "build/npml_eco2/design.json"

[vars]
build = "build/npml_eco2"

[files]
synth = "$build/synth/npml.v"
def   = "$build/final/npml.def"
gds   = "$build/final/npml.gds"

# The power is that of the adapting mode, over the workload's steady part
# (Danderyd-NPML Specification, section 13.1).
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Adapting power target of the specification, section 13.3, with the
# 7 mW of macro power that the limits assume
[[goal]]
figure = "power_mw"
max    = 35.469

# No loss of setup or hold against the 1.1.1 sign-off, func setup at SS and
# hold at FF (Danderyd-NPML Specification, section 13.4)
[[goal]]
figure = "setup_slack_ns"
min    = 0.041836

[[goal]]
figure = "hold_slack_ns"
min    = 0.009346

# The bench's ratio runs span a pclk period from 1/8 of the clk period to 64
# clk periods.
[[goal]]
figure = "bench_min_pclk_ratio"
max    = 0.125

[[goal]]
figure = "bench_max_pclk_ratio"
min    = 64

# The frozen table and the bounds on the cells added, removed, moved and
# resized are made from the stage reports, and the committed copy must match
[[rebuilt]]
committed = "signoff/npml_eco2_frozen.toml"
built     = "build/npml_eco2/frozen.toml"
