# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------------

SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -no_splash -exit
SIMULATE     = poppy sim
REFERENCE    = gatesyn ref
PROVE        = eqcheck --config

# The hand-off SPEF is extracted in OpenROAD, because laypnr reads 8.8% or
# more capacitance than the sign-off's extraction from the same kit rules.
EXTRACT      = openroad -no_splash -exit

# Options of the layout tool that the stages and scripts take, read by flow/open.tcl
LAYOUT_OPTIONS = tools/layout.tcl

# Simulation of a bench: $(call simulate,TOP,FILES)
simulate        = $(SIMULATE) --top $(1) $(2)

# The same with every register of MODULE from a random two-state start:
# $(call simulate_random,TOP,FILES,MODULE,SEED)
simulate_random = $(SIMULATE) --two-state=random:$(4) --two-state-module $(3) --top $(1) $(2)

# Netlists run on the kit's cell models without their timing
simulate_cells  = $(SIMULATE) -nospecify --top $(1) $(2)

# The same, with the toggle counts of the nets under SCOPE written to FILE as
# SAIF: $(call simulate_activity,TOP,FILES,SCOPE,FILE)
simulate_activity = $(SIMULATE) -nospecify --activity $(4) --activity-scope $(3) --top $(1) $(2)

# The same with every register of MODULE from a random two-state start:
# $(call simulate_activity_random,TOP,FILES,SCOPE,FILE,MODULE,SEED)
simulate_activity_random = $(SIMULATE) -nospecify --two-state=random:$(6) --two-state-module $(5) \
                           --activity $(4) --activity-scope $(3) --top $(1) $(2)

# The same over a window: the counts start at tick FROM, and the run ends at
# tick UNTIL if it has not finished by then, which gives exit status 1:
# $(call simulate_activity_window_random,TOP,FILES,SCOPE,FILE,MODULE,SEED,FROM,UNTIL)
simulate_activity_window_random = $(SIMULATE) -nospecify --two-state=random:$(6) --two-state-module $(5) \
                                  --activity $(4) --activity-scope $(3) --activity-from $(7) -timeout $(8) \
                                  --top $(1) $(2)
SIMULATE_TIMEOUT_STATUS = 1

# Threads of one simulation: $(call simulate_threads,COUNT)
simulate_threads = --threads $(1)
