# ----------------------------------------------------------------------
# docs.mk    Generated tables of the documents
# ----------------------------------------------------------------------

.PHONY: pin-table

# The table is read from the tile's abstract. Setting
# PIN_SOURCE=$(BUILD)/lgt_tile/finish/lgt_tile.def reads the final DEF.
PIN_SOURCE ?= $(BUILD)/lgt_tile/abstract/lgt_tile.lef

pin-table:
	@test -f $(PIN_SOURCE) || { echo "$@: no $(PIN_SOURCE) (make tile-abstract)"; exit 1; }
	@python3 scripts/pin_table.py $(PIN_SOURCE) -o doc/pin_table.rst
