FLOW ?= build/flow
SLITS_DIR := $(FLOW)/slits
SLITS_CHECK := $(PYTHON_EXE) scripts/check_slits.py

# the bad input: one 31 um wide TopMetal2 box in the die's lower left corner
SLITS_BAD_BOX := TopMetal2 100 100 131 160

.PHONY: slits slits-test slits-pdn

$(SLITS_DIR):
	mkdir -p $@

# the filled GDS, as sign-off reads it
slits: | $(SLITS_DIR)
	$(SLITS_CHECK) $(FLOW)/final.gds 2>&1 | tee $(SLITS_DIR)/final.txt

slits-test: | $(SLITS_DIR)
	if $(SLITS_CHECK) $(FLOW)/final.gds --add-box $(SLITS_BAD_BOX) > $(SLITS_DIR)/final_bad.txt 2>&1; then \
	  echo "the slit check passed a 31 um wide TopMetal2 box"; exit 1; fi
	grep '^slits FAIL  TopMetal2' $(SLITS_DIR)/final_bad.txt

# The power grid with the pads and their bond pads, streamed from the database of the pdn stage,
# holds every top-metal shape that the later stages keep, so CI checks it there.
$(SLITS_DIR)/4_pdn.gds: $(FLOW)/4_pdn.odb flow/gds.py scripts/write_def.tcl | $(SLITS_DIR)
	CHECK_ODB=$(abspath $<) CHECK_DEF=$(abspath $(SLITS_DIR))/4_pdn.def openroad -no_init -exit scripts/write_def.tcl \
	  > $(SLITS_DIR)/4_pdn_def.log 2>&1
	$(PYTHON_EXE) flow/gds.py $(SLITS_DIR)/4_pdn.def $@ > $(SLITS_DIR)/4_pdn_stream.log 2>&1

slits-pdn: $(SLITS_DIR)/4_pdn.gds
	if $(SLITS_CHECK) $< --add-box $(SLITS_BAD_BOX) > $(SLITS_DIR)/4_pdn_bad.txt 2>&1; then \
	  echo "the slit check passed a 31 um wide TopMetal2 box"; exit 1; fi
	grep '^slits FAIL  TopMetal2' $(SLITS_DIR)/4_pdn_bad.txt
	$(SLITS_CHECK) $< 2>&1 | tee $(SLITS_DIR)/4_pdn.txt
