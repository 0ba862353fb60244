FLOW_SDC ?= constraints/func.sdc
PHYSICAL_STAGES := floorplan scan pdn gplace place cts groute route eco finish gds
PLACED_ODB := $(FLOW)/5_gplace.odb
DIE_SIZE := $(shell sed -n 's/^set die_size //p' flow/common.tcl)
PHYSICAL_LOGS := $(FLOW)/logs
# flow/openroad.sh runs each stage with address randomization off, a fixed environment and the
# paths below relative to the project root, so that a stage writes the same database from any clone
# at the same thread count (OpenROAD orders some of its work by memory address)
OPENROAD := bash flow/openroad.sh

export FLOW_BUILD := $(FLOW)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC

FLOW_COMMON := flow/common.tcl flow/report.tcl $(wildcard constraints/*.sdc)

.PHONY: $(PHYSICAL_STAGES) floorplan-check floorplan-check-test signoff project-checks fill-check-test

floorplan: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
pdn: $(FLOW)/4_pdn.odb
gplace: $(FLOW)/5_gplace.odb
place: $(FLOW)/6_place.odb $(FLOW)/reports/6_place.png $(FLOW)/reports/6_place_check.txt $(FLOW)/reports/6_place_groute_timing.rpt
cts: $(FLOW)/7_cts.odb
groute: $(FLOW)/8_groute.odb
route: $(FLOW)/8_route.odb
eco: $(FLOW)/8_eco.odb
finish: $(FLOW)/final.odb
gds: $(FLOW)/final.gds $(FLOW)/reports/final.png

$(PHYSICAL_LOGS):
	mkdir -p $@

$(FLOW)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PHYSICAL_LOGS)/2_floorplan.log

$(FLOW)/3_scan.odb: $(FLOW)/2_floorplan.odb flow/scan_replace.tcl flow/scan.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(PHYSICAL_LOGS)/3_scan.log

$(FLOW)/4_pdn.odb: $(FLOW)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PHYSICAL_LOGS)/4_pdn.log

# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply pin
$(FLOW)/5_gplace.odb: $(FLOW)/4_pdn.odb flow/global_place.tcl flow/guides.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) \
    | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(PHYSICAL_LOGS)/5_gplace.log

$(FLOW)/6_place.odb: $(FLOW)/5_gplace.odb flow/place.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PHYSICAL_LOGS)/6_place.log

$(FLOW)/reports/6_place_groute_timing.rpt: $(FLOW)/6_place.odb flow/congestion.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(PHYSICAL_LOGS)/6_place_congestion.log

$(FLOW)/reports/6_place.png: $(FLOW)/6_place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW)/6_place.def -rd image=$@ 2>&1 | tee $(PHYSICAL_LOGS)/6_place_picture.log

$(FLOW)/reports/6_place_check.txt: $(FLOW)/6_place.odb scripts/check_floorplan.tcl scripts/spare_reach.tcl
	CHECK_ODB=$(abspath $<) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@

floorplan-check: $(PLACED_ODB) floorplan-check-test
	CHECK_ODB=$(abspath $(PLACED_ODB)) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/reports/5_gplace_check.txt

# the check must reject a copy of the placed database with one macro turned by 90 degrees
floorplan-check-test: $(PLACED_ODB) scripts/rotate_macro.tcl scripts/check_floorplan.tcl
	mkdir -p $(FLOW)/test
	CHECK_ODB=$(abspath $(PLACED_ODB)) ROTATED_ODB=$(abspath $(FLOW)/test/rotated.odb) $(OPENROAD) scripts/rotate_macro.tcl \
	  > $(FLOW)/test/rotate.log 2>&1
	if CHECK_ODB=$(abspath $(FLOW)/test/rotated.odb) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/test/rotated_check.txt 2>&1; then \
	  echo "the floorplan check passed a turned macro"; exit 1; fi
	grep -q '^orientation  FAIL' $(FLOW)/test/rotated_check.txt
	grep '^orientation' $(FLOW)/test/rotated_check.txt

$(FLOW)/7_cts.odb: $(FLOW)/6_place.odb flow/cts.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/tx_report.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(PHYSICAL_LOGS)/7_cts.log
	for corner in slow fast; do \
	  TX_STAGE=7_cts TX_CORNER=$$corner $(OPENROAD) flow/tx_report.tcl > $(PHYSICAL_LOGS)/7_cts_tx_$$corner.log 2>&1; \
	done

$(FLOW)/8_groute.odb: $(FLOW)/7_cts.odb flow/groute.tcl flow/clock_balance.tcl flow/clock_report.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(PHYSICAL_LOGS)/8_groute.log

$(FLOW)/8_route.odb: $(FLOW)/8_groute.odb flow/route.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(PHYSICAL_LOGS)/8_route.log

# Repair on the extracted routed database, in rounds that alternate between the functional and
# the shift constraints. Each round routes what it changed and is extracted again for the next, and
# the stage ends after two rounds in a row that found nothing to repair, or after ECO_ROUNDS. Each
# round takes a detailed route of 20 to 30 minutes. The fourth round is the last, so that the stage
# ends on a shift round: the sixth pass ended on its third, functional round, whose clock-pin
# buffers left shift hold at -0.652 ns with no shift repair after them.
ECO_ROUNDS ?= 4

$(FLOW)/8_eco.odb: $(FLOW)/8_route.odb flow/extract.tcl flow/eco.tcl flow/eco_common.tcl flow/func_critical.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	input=8_route; idle=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  mode=$$( (( round % 2 )) && echo func || echo shift ); \
	  EXTRACT_STAGE=$$input $(OPENROAD) flow/extract.tcl > $(PHYSICAL_LOGS)/$${input}_extract.log 2>&1 \
	    || { tail -n 20 $(PHYSICAL_LOGS)/$${input}_extract.log; exit 1; }; \
	  ECO_ROUND=$$round ECO_MODE=$$mode ECO_INPUT=$$input FLOW_SDC=constraints/$$mode.sdc \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PHYSICAL_LOGS)/8_eco_$$round.log; \
	  input=8_eco_$$round; \
	  if [[ -e $(FLOW)/$$input.unchanged ]]; then idle=$$((idle + 1)); else idle=0; fi; \
	  (( idle < 2 )) || break; \
	done; \
	cp $(FLOW)/$$input.odb $@.tmp && cp $(FLOW)/$$input.sdc $(FLOW)/8_eco.sdc && mv $@.tmp $@; \
	grep -h "worst setup" $(PHYSICAL_LOGS)/8_eco_*.log

$(FLOW)/final.odb: $(FLOW)/8_eco.odb flow/finish.tcl flow/clock_report.tcl flow/tx_report.tcl scripts/clock_corners.tcl $(FLOW_COMMON) | $(PHYSICAL_LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(PHYSICAL_LOGS)/9_finish.log
	for corner in slow fast; do \
	  TX_STAGE=final TX_CORNER=$$corner $(OPENROAD) flow/tx_report.tcl > $(PHYSICAL_LOGS)/9_finish_tx_$$corner.log 2>&1; \
	done
	for corner in slow typ fast; do \
	  CLOCK_ODB=$(abspath $@) CLOCK_SPEF=$(abspath $(FLOW)/final.spef) CLOCK_CORNER=$$corner CLOCK_SDC=$(abspath constraints/func.sdc) \
	    CLOCK_REPORT=$(abspath $(FLOW)/reports/final_clock_$$corner.rpt) $(OPENROAD) scripts/clock_corners.tcl \
	    > $(PHYSICAL_LOGS)/9_finish_clock_$$corner.log 2>&1 || { tail -n 20 $(PHYSICAL_LOGS)/9_finish_clock_$$corner.log; exit 1; }; \
	done
	cat $(FLOW)/reports/final_clock_*.rpt

# The GDS is streamed from the DEF with the kit's cells, pads and SRAMs merged in. The seal ring
# comes from the kit's script, and flow/fill.py adds Activ, GatPoly and metal fill in tiles: the
# kit's filler left Activ at 34% and GatPoly at 13% of the die and the middle Metal2 to Metal5
# windows under 25%.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py flow/fill.py
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $(FLOW)/stream.gds 2>&1 | tee $(PHYSICAL_LOGS)/10_stream.log
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FLOW)/stream.gds \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(FLOW)/sealed.gds 2>&1 | tee $(PHYSICAL_LOGS)/10_sealring.log
	klayout -zz -r flow/fill.py -rd input=$(FLOW)/sealed.gds -rd output=$@ -rd threads=4 \
	  2>&1 | tee $(PHYSICAL_LOGS)/10_fill.log

# the fill script's density summary must reject the unfilled sealed GDS
fill-check-test:
	test -s $(FLOW)/sealed.gds
	if klayout -zz -r flow/fill.py -rd input=$(FLOW)/sealed.gds > $(PHYSICAL_LOGS)/fill_check_test.log 2>&1; then \
	  echo "the fill density summary passed an unfilled GDS"; exit 1; fi
	grep -q 'FAIL global' $(PHYSICAL_LOGS)/fill_check_test.log

$(FLOW)/reports/final.png: $(FLOW)/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW)/final.def -rd image=$@ 2>&1 | tee $(PHYSICAL_LOGS)/final_picture.log

# The full sign-off on this flow's files, all modes and corners, and the project's own checks of
# what sign-off does not measure. Every part runs, and the target fails if any part fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
# The project checks of the layout run beside the sign-off run; the hand-off views and the
# analyses read the sign-off run's outputs, so they follow it.
LAYOUT_CHECKS := layout-checks gate-checks four-state fill-check-test antenna-strict-test antenna-strict slits-test slits
HANDOFF_STEPS := handoff handoff-test analyses analyses-test
PROJECT_CHECKS := $(LAYOUT_CHECKS) $(HANDOFF_STEPS)

signoff: $(FLOW)/final.odb $(FLOW)/final.gds
	status=0; \
	rm -f $(PHYSICAL_LOGS)/signoff.status; \
	{ signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --out $(FLOW)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > $(PHYSICAL_LOGS)/signoff.log 2>&1; echo $$? > $(PHYSICAL_LOGS)/signoff.status; } & \
	for check in $(LAYOUT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory FLOW=$(FLOW) $$check > $(PHYSICAL_LOGS)/$$check.log 2>&1 || { status=1; echo "FAILED $$check"; }; \
	  tail -n 5 $(PHYSICAL_LOGS)/$$check.log; \
	done; \
	wait; \
	cat $(PHYSICAL_LOGS)/signoff.log; \
	[[ "$$(cat $(PHYSICAL_LOGS)/signoff.status 2>/dev/null)" == 0 ]] || { status=1; echo "FAILED signoff run"; }; \
	for check in $(HANDOFF_STEPS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory FLOW=$(FLOW) $$check 2>&1 | tee $(PHYSICAL_LOGS)/$$check.log || { status=1; echo "FAILED $$check"; }; \
	done; \
	exit $$status

project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory FLOW=$(FLOW) $$check || { status=1; echo "FAILED $$check"; }; \
	done; \
	exit $$status
