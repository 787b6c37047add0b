# ----------------------------------------------------------------------------
# npml.limits.toml : sign-off limits of the npml macro
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64     = 1.0

[timing]
max_delay_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "dec_*"
modes    = ["func"]
input_ns = [0.0, 0.550]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "irq"
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Throughput and update latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_adapt_gsps"
min    = 4.0

[[goal]]
figure = "bench_max_update_latency_cycles"
max    = 12

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 162.108 x 115.830 um, aspect 1.4 at 54% starting
# utilization of the frozen netlist with scan.
[[goal]]
figure = "die_area_um2"
min    = 18776
max    = 18778
