# ----------------------------------------------------------------------------
# eco1.mk : release 1.1 reset handshake, as an ECO on the 1.0 layout
# ----------------------------------------------------------------------------

ECO1          ?= build/npml_eco1
ECO1_SRC       = $(ECO1)/src
ECO1_PATCHES   = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES   = design.json $(shell find rtl model tb tests -type f | sort)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The patches apply to a copy, and the copy's design.json names its files from
# the project's root, as the sign-off reads them.
$(ECO1)/src.sum: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES))

$(ECO1)/design.json: $(ECO1)/src.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }; \
	done
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	design = json.load(open(root + "/design.json")); \
	design["files"] = [root + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	design["model"] = root + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@

.PHONY: eco1-src
eco1-src: $(ECO1)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

.PHONY: eco1-synth
eco1-synth: $(ECO1)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json synth
