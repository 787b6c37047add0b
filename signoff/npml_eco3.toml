# ============================================================================
# npml_eco3.toml : sign-off configuration of the 1.1.2 ECO layout
# ============================================================================

include = ["signoff/npml.limits.toml", "signoff/npml_eco3_frozen.toml", "signoff/npml_eco_design.toml"]
design  = "build/npml_eco3/design.json"

[vars]
build = "build/npml_eco3"

[files]
synth = "$build/synth/npml.v"
def   = "$build/final/npml.def"
gds   = "$build/final/npml.gds"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# No loss of setup or hold against 1.1.1 (run S15: func setup at SS
# +41.836 ps, hold at FF +9.346 ps)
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

# The frozen table is made from the patch, and its committed copy must match
[[rebuilt]]
committed = "signoff/npml_eco3_frozen.toml"
built     = "build/npml_eco3/frozen.toml"

# ----------------------------------------------------------------------------
# Saturation bench
# ----------------------------------------------------------------------------

# Sums of +2^20 and more from a field at -2^19, which the workload never
# reaches, so that mutants of their flags meet a test
[[extra_bench]]
top      = "sat_clip_tb"
files    = ["$build/src/model/npml_model.sv", "$build/src/tests/sat_clip_tb.sv"]
plusargs = [""]
