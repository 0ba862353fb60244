FLOW ?= build/flow
SLITS_DIR := $(FLOW)/slits
SLITS_CHECK := $(PYTHON_EXE) scripts/check_slits.py

# the bad input: one 31 um wide TopMetal2 box in the die's lower left corner
SLITS_BAD_BOX := TopMetal2 100 100 131 160

.PHONY: slits slits-test slits-pdn pad-windows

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

# The kit's extra deck on the supply pads of each edge, cut out of the final GDS (PAD_WINDOWS_GDS
# names another). Every window breaks rules where the cut splits shapes, and the kit's bond pad
# holds TopVia2 under its opening (Pad.kR), so the target only lists the rules that fired.
PAD_WINDOWS_DIR := $(FLOW)/pad_windows
PAD_WINDOWS_GDS ?= $(FLOW)/final.gds
KIT_EXTRA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

pad-windows:
	mkdir -p $(PAD_WINDOWS_DIR)
	$(PYTHON_EXE) scripts/pad_windows.py $(PAD_WINDOWS_GDS) $(PAD_WINDOWS_DIR)
	for edge in south west north east; do \
	  klayout -b -r $(KIT_EXTRA_DECK) -rd input=$(abspath $(PAD_WINDOWS_DIR))/$$edge.gds -rd topcell=carillon_exc \
	    -rd report=$(abspath $(PAD_WINDOWS_DIR))/$$edge.lyrdb -rd threads=2 -rd run_mode=deep > $(PAD_WINDOWS_DIR)/$$edge.log 2>&1; \
	  grep -q 'KLayout DRC run for maximum ruleSet completed' $(PAD_WINDOWS_DIR)/$$edge.log || { echo "$$edge: the deck did not finish"; exit 1; }; \
	  echo "$$edge: $$(grep -E '^Rule .*: [1-9][0-9]* error' $(PAD_WINDOWS_DIR)/$$edge.log | sed 's/^Rule //' | tr '\n' ' ')"; \
	done
