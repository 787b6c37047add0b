# ============================================================================
# npml_eco1.toml : sign-off configuration of the 1.1 ECO layout
# ============================================================================

include = ["signoff/npml.limits.toml", "signoff/npml_eco1_frozen.toml", "signoff/npml_eco_design.toml"]
design  = "build/npml_eco1/design.json"

[vars]
build = "build/npml_eco1"

[files]
synth = "$build/synth/npml.v"
def   = "$build/final/npml.def"
gds   = "$build/final/npml.gds"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The bench's ratio runs span a pclk period from 1/8 of the clk period to 64
# clk periods.
[[goal]]
figure = "bench_min_pclk_ratio"
max    = 0.125

[[goal]]
figure = "bench_max_pclk_ratio"
min    = 64

# The frozen table is made from the patch, and its committed copy must match
[[rebuilt]]
committed = "signoff/npml_eco1_frozen.toml"
built     = "build/npml_eco1/frozen.toml"
