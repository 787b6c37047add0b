# ----------------------------------------------------------------------------
# eco2_recover.mk : power recovery on the routed 1.2 layout
# ----------------------------------------------------------------------------

ECO2              ?= build/npml_eco2
RECOVER_INPUT     ?= $(ECO2)/11_eco2.odb
RECOVER_OUTPUT    ?= $(ECO2)/12_recover.odb
RECOVER_REFERENCE ?= build/npml_eco1/final/npml.odb
# The activity of the adapting window on the 1.1.1 netlist, which
# power_activity.mk makes
RECOVER_ACTIVITY  ?= build/npml_eco1/power_modes/adapting.saif
RECOVER_SCOPE     ?= npml_tb/dut
RECOVER_CPUS      ?= 8-11

# Ends within these margins of the 1.1.1 worst slack (ps) lose no slack. The
# sign-off's timer ranks the paths otherwise than the stage's: with a setup
# margin of 5 ps the sign-off found 0.5 ps of func setup lost on a lane path
# and 0.2 ps of shift setup, where the stage's own timing showed no loss.
RECOVER_SETUP_GUARD ?= 20
RECOVER_HOLD_GUARD  ?= 5
RECOVER_THREADS   ?= 4

RECOVER_FIGURES    = $(ECO2)/recover_reference.txt
RECOVER_SAME       = $(filter $(abspath $(RECOVER_REFERENCE)),$(abspath $(RECOVER_INPUT)))

RECOVER_ENV = $(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO2)) THREADS=$(RECOVER_THREADS) \
              RECOVER_INPUT=$(abspath $(RECOVER_INPUT)) RECOVER_OUTPUT=$(abspath $(RECOVER_OUTPUT)) \
              RECOVER_REFERENCE=$(abspath $(RECOVER_REFERENCE)) RECOVER_REFERENCE_FIGURES=$(abspath $(RECOVER_FIGURES)) \
              RECOVER_ACTIVITY=$(if $(RECOVER_ACTIVITY),$(abspath $(RECOVER_ACTIVITY))) RECOVER_SCOPE=$(RECOVER_SCOPE)

# ----------------------------------------------------------------------------
# Reference figures
# ----------------------------------------------------------------------------

# The 1.1.1 layout is timed by the same script as the input, in a session of
# its own when the input is another layout.
$(ECO2)/recover_reference.sum: FORCE
	$(call stamp,$(RECOVER_REFERENCE) flow/eco2_recover.tcl flow/settings.tcl $(SDC) $(LAYOUT_OPTIONS))

$(RECOVER_FIGURES): $(ECO2)/recover_reference.sum
	@rm -f $@
	$(RECOVER_ENV) RECOVER_INPUT=$(abspath $(RECOVER_REFERENCE)) RECOVER_FIGURES=$(abspath $@) \
	    taskset -c $(RECOVER_CPUS) $(LAYOUT) flow/eco2_recover.tcl > $(ECO2)/recover_reference.log 2>&1 \
	    || { tail -30 $(ECO2)/recover_reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Downsizing and Vt swaps on the routed database
# ----------------------------------------------------------------------------

$(ECO2)/recover.sum: FORCE
	$(call stamp,$(RECOVER_INPUT) $(RECOVER_REFERENCE) $(RECOVER_ACTIVITY) flow/eco2_recover.tcl flow/settings.tcl \
	    $(SDC) $(LAYOUT_OPTIONS),$(RECOVER_SCOPE) $(RECOVER_SETUP_GUARD) $(RECOVER_HOLD_GUARD))

# The stage keeps its database only if its own checks pass, and leaves a
# failed one beside it as .rejected.
$(RECOVER_OUTPUT): $(ECO2)/recover.sum $(RECOVER_INPUT) $(RECOVER_ACTIVITY) $(if $(RECOVER_SAME),,$(RECOVER_FIGURES))
	@rm -f $@ $@.rejected $@.new
	$(RECOVER_ENV) $(if $(RECOVER_SETUP_GUARD),RECOVER_SETUP_GUARD=$(RECOVER_SETUP_GUARD)) \
	    $(if $(RECOVER_HOLD_GUARD),RECOVER_HOLD_GUARD=$(RECOVER_HOLD_GUARD)) \
	    taskset -c $(RECOVER_CPUS) $(LAYOUT) flow/eco2_recover.tcl > $(ECO2)/recover.log 2>&1 \
	    || { tail -40 $(ECO2)/recover.log; exit 1; }

.PHONY: eco2-recover
eco2-recover: $(RECOVER_OUTPUT)
