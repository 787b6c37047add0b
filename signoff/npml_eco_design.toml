# ============================================================================
# npml_eco_design.toml : modes, ports and structure of releases 1.1 and later
# ============================================================================

# Both ECO configurations include this part, since the clock gates of 1.2
# change none of it.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/npml.sdc"]
vars = { NPML_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/npml.sdc"]
vars = { NPML_MODE = "shift" }

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# In func the scan ports take the share of the clk period that they have in
# shift, and the resets are driven like every other input.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB slave starts a transfer in its setup phase and raises pready no earlier than the access phase, so penable adds nothing; registers are word-aligned"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage*", "u_apb.u_core_reset_watch.stage*"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each domain that watches it"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_preset_sync.stage*"]
modes  = ["func"]
reason = "presetn asserts asynchronously and is released through a two-flop reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.apb_request"]
stages   = 3
gated_by = ["u_reset_sync.g_handshake.reset_held"]
reason   = "APB request into clk, four-phase handshake; its stages take the clk reset, which the handshake holds until the APB slave has acknowledged it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.g_handshake.down_request"]
stages = 3
reason = "the clk side's request for an acknowledge of its reset, into pclk, so that the slave ends a request that the reset met and raises none until the release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_down_ack"]
stages = 3
reason = "the APB slave's acknowledge of a clk reset, into clk, which releases the reset only once the slave holds no request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.apb_ack"]
stages = 3
reason = "APB acknowledge into pclk, one flop longer than the irq synchronizer; it has no pclk reset, so that a request open at that reset is finished against it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_low_seen"]
stages = 3
reason = "core ready for requests after its reset, into pclk, so that no request is raised that the core would ignore, and a raised one that sees it low ends in error"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_level"]
reason = "interrupt level into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.apb_address", "u_apb.apb_write", "u_apb.apb_wdata"]
reason = "loaded when the request rises and held, through a pclk reset too, until the acknowledge is seen low or the clk side has been held in reset, so stable whenever clk takes them after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.apb_rdata", "u_regs.apb_slverr"]
reason = "loaded only at the access and held, through a clk reset too, until the next access, which needs a new request; pclk takes them only after the acknowledge has passed its synchronizer"
