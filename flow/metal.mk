# ----------------------------------------------------------------------
# metal.mk    Metal-only revision ERROR.RO_WRITE on the 1.6 GHz base
# ----------------------------------------------------------------------

.PHONY: metal-sources metal-model-test

METAL         := ro_write
METAL_DIR     := $(BUILD)/eco/$(METAL)
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/$(METAL)/*.patch))

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The revision's patches apply over those of eco/saturated, to a copy of
# the sources that eco-sources patched.
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/stamp: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(METAL_PATCHES),$(ECO) $(METAL))

$(METAL_SRC)/applied: $(METAL_SRC)/stamp $(ECO_SRC)/applied
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "$(METAL_SRC): $(words $(METAL_PATCHES)) patches applied over $(ECO)"
	@touch $@

metal-model-test: $(METAL_SRC)/applied
	python3 $(METAL_SRC)/model/test_lgt_model.py
