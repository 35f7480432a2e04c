# ============================================================================
# eco1.mk : ECO 1 on the release 1.0 layout
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG  := signoff/lfnst_lane_eco1.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)

.PHONY: eco-src eco-synth eco-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The copy is made again when a patch or a source of release 1.0 changes.
ECO_SOURCES := $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv)

$(ECO_STAMPS)/src.sum: $(ECO_SOURCES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_SYNTH_VARS := RTL_DIR=$(ECO_SRC)/rtl SYNTH_NETLIST=$(ECO_FLOW)/1_synth.v \
                  SYNTH_STAGES=$(ECO_FLOW)/1_synth.stages SYNTH_REF=$(ECO_FLOW)/1_synth.ref.v \
                  SYNTH_LOG=$(ECO_FLOW)/1_synth.log EQUIV_DIR=$(ECO_DIR)/equiv

# The inner make decides by date, and later stages by the netlist's content.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# ----------------------------------------------------------------------------
# Function checks of the patched copy
# ----------------------------------------------------------------------------

eco-function: $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only $(CI_CHECKS) --out build/signoff/eco_ci_function
