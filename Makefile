SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

NUM_THREADS ?= 8
# signoff runs its simulations side by side; the physical stages keep NUM_THREADS
SIGNOFF_JOBS ?= $(NUM_THREADS)
TOP := carillon_exc
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
FLOW := build/flow
SIGNOFF_OUT := build/signoff

# the platform's list, with sg13g2_slgcp_1 freed for the clock gates and the pads barred from mapping
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

export NUM_THREADS DONT_USE
export TMPDIR := /tmp

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the content of the inputs or the settings change,
# so that a stage reruns on new content and never on a new file date alone
stamp = mkdir -p $(dir $1) && { sha256sum $2 && echo '$3'; } > $1.new && if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_JSON)")).get(sys.argv[1]) or []))' $1)

.PHONY: FORCE help synth ci ci-flow early lock signoff-design model-check four-state unit clean

help:
	@echo "synth            $(FLOW)/synth/$(TOP).v, with the cell count in $(FLOW)/synth/cells.txt"
	@for stage in $(PHYSICAL_STAGES); do printf '%-17s%s\n' $$stage 'physical stage from flow/physical.mk'; done
	@echo "ci-flow          synthesis through global placement, with the flow's own checks"
	@echo "early            signoff run --early on the placed database"
	@echo "floorplan-check  the placed design against the floorplan and scan targets"
	@echo "slits-pdn        top-metal areas over 30 um wide without a slit, on the power grid stage (slits: final GDS)"
	@echo "lock             signoff lock"
	@echo "signoff-design   signoff run --only lock,design,bench,coverage,mutants"
	@echo "model-check      the reference model's self-checks"
	@echo "four-state       the four-state simulation of the control outputs after reset"
	@echo "unit             the unit testbenches of the output unit, BIST and symbol buffer"
	@echo "ci               $(CI_STEPS) in turn, then the count of passed and failed steps"
	@echo "handoff          the hand-off views and tables from the final database (handoff-test: broken inputs)"
	@echo "analyses         peak activity, IR drop at 1.25 times the power, standby share (analyses-test)"
	@echo "eco-metal        the metal-only ECO example on a copy of the final database (eco-metal-test)"
	@echo "clean            removes $(FLOW) and $(SIGNOFF_OUT)"
	@echo "NUM_THREADS=$(NUM_THREADS) threads for synthesis and sign-off, exported to the flow scripts"

# synthesis
SYNTH_DIR := $(FLOW)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# Synthesis reads only these keys of design.json, so a change to the bench list leaves the netlist.
synth_keys = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines")}, sort_keys=True))')

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call stamp,$@,$(call design_list,files) $(wildcard $(addsuffix /*,$(call design_list,inc))) flow/synth.tcl flow/synth_abc.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v,$(shell yosys -V) $(DONT_USE) $(PDK_ROOT) $(synth_keys))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_JSON=$(DESIGN_JSON) ABC_SCRIPT=flow/synth_abc.script \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

# physical stages
-include flow/physical.mk
-include scripts/layout_checks.mk
-include tests/gate/gate.mk
-include scripts/antenna_strict.mk
-include scripts/handoff.mk
-include scripts/analyses.mk
-include scripts/eco_metal.mk
-include scripts/slits.mk

ci-flow: $(SYNTH_NETLIST) $(PLACED_ODB)
	@test -n "$(PLACED_ODB)" || { echo "flow/physical.mk gives no PLACED_ODB"; exit 1; }

early: $(PLACED_ODB)
	@test -n "$(PLACED_ODB)" || { echo "flow/physical.mk gives no PLACED_ODB"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# sign-off
lock:
	signoff lock

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/design -j $(SIGNOFF_JOBS)

# the project's own checks of the model and the RTL
model-check:
	python3 model/check_model.py

four-state:
	sh tests/four_state/run.sh

unit:
	sh tests/unit/output_unit/run.sh
	sh tests/unit/mbist/run.sh
	sh tests/unit/symbol_buffer/run.sh

# every step runs, even after a failure, so that one run of CI reports them all; the steps
# after ci-flow take the placed database as it is and never build it again
CI_STEPS := lock model-check four-state unit signoff-design ci-flow early floorplan-check slits-pdn

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if [ $$step = ci-flow ]; then keep=""; else keep="$(if $(PLACED_ODB),-o $(PLACED_ODB))"; fi; \
	  if $(MAKE) --no-print-directory $$keep $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW) $(SIGNOFF_OUT)
