FLOW ?= build/flow
LAYOUT_CHECK_DIR ?= $(FLOW)/layout_checks
LAYOUT_ODB := $(FLOW)/final.odb
LAYOUT_DEF := $(FLOW)/final.def
LAYOUT_OPENROAD := openroad -no_init -exit

# the platform's copy of a macro LEF wins over the kit's, as in flow/common.tcl
LAYOUT_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LAYOUT_MACROS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/common.tcl)
LAYOUT_LEFS := $(addprefix $(LAYOUT_PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach master,$(LAYOUT_MACROS),$(firstword $(wildcard $(LAYOUT_PLATFORM_LEF)/$(master).lef $(LAYOUT_SRAM_LEF)/$(master).lef)))

# $(call layout_check,ODB) and $(call routing_check,DEF). FLOW_BUILD points into the check folder, so that the
# fixed Liberty copies and logs of the check stay out of the flow folder.
layout_check = CHECK_ODB=$(abspath $1) FLOW_BUILD=$(abspath $(LAYOUT_CHECK_DIR)) LAYOUT_LOG_DIR=$(abspath $(LAYOUT_CHECK_DIR)) \
  $(LAYOUT_OPENROAD) scripts/check_layout.tcl
routing_check = python3 scripts/check_routing_layers.py $1 $(addprefix --lef ,$(LAYOUT_LEFS))

# $(call expect_fail,TEST,CHECK,COMMAND) runs a check on a broken input and wants CHECK to fail
expect_fail = if $3 > $(LAYOUT_CHECK_DIR)/$1.txt 2>&1; then \
    echo "$1: the check passed a broken input"; exit 1; fi; \
  grep -E '^$2 +FAIL' $(LAYOUT_CHECK_DIR)/$1.txt

LAYOUT_TESTS := utilization spares decap tm2 net-name clock-spef clock-limit routing-layer routing-parse missing-odb missing-def

.PHONY: layout-checks layout-checks-test $(addprefix layout-test-,$(LAYOUT_TESTS))

$(LAYOUT_CHECK_DIR):
	mkdir -p $@

# both scripts run, even after a failure, so that one run reports every check
layout-checks: | $(LAYOUT_CHECK_DIR)
	status=0; \
	$(call layout_check,$(LAYOUT_ODB)) 2>&1 | tee $(LAYOUT_CHECK_DIR)/layout_check.txt || status=1; \
	$(call routing_check,$(LAYOUT_DEF)) 2>&1 | tee $(LAYOUT_CHECK_DIR)/routing_layers.txt || status=1; \
	exit $$status

layout-checks-test: $(addprefix layout-test-,$(LAYOUT_TESTS))
	@echo "layout checks failed on all $(words $(LAYOUT_TESTS)) broken inputs"

# The database breaks are made in memory by check_layout.tcl (LAYOUT_BREAK) on a copy that is never written.
layout-test-utilization: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,utilization,LAYOUT_BREAK=cells LAYOUT_CHECKS=utilization $(call layout_check,$(LAYOUT_ODB)))

layout-test-spares: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,spares,LAYOUT_BREAK=spares LAYOUT_CHECKS=spares $(call layout_check,$(LAYOUT_ODB)))

layout-test-decap: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,decap-share,LAYOUT_BREAK=decap LAYOUT_CHECKS=decap-share $(call layout_check,$(LAYOUT_ODB)))

layout-test-tm2: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,tm2-spacing,LAYOUT_BREAK=tm2 LAYOUT_CHECKS=tm2-spacing $(call layout_check,$(LAYOUT_ODB)))

layout-test-net-name: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,net-names,LAYOUT_BREAK=net-name LAYOUT_CHECKS=net-names $(call layout_check,$(LAYOUT_ODB)))

layout-test-clock-spef: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,clock-transition,CHECK_SPEF=$(abspath $(LAYOUT_CHECK_DIR))/missing.spef LAYOUT_CHECKS=clock-transition \
	  $(call layout_check,$(LAYOUT_ODB)))

# a copy of the constraints with a clock-path limit of 10 ps, which every clock pin exceeds
layout-test-clock-limit: | $(LAYOUT_CHECK_DIR)
	rm -rf $(LAYOUT_CHECK_DIR)/constraints
	cp -r constraints $(LAYOUT_CHECK_DIR)/constraints
	echo 'set_max_transition 0.01 -clock_path [all_clocks]' >> $(LAYOUT_CHECK_DIR)/constraints/common.sdc
	$(call expect_fail,$@,clock-transition,CHECK_SDC_DIR=$(abspath $(LAYOUT_CHECK_DIR))/constraints LAYOUT_CHECKS=clock-transition \
	  CHECK_SPEF=$(abspath $(FLOW))/final.spef $(call layout_check,$(LAYOUT_ODB)))

# the first Metal3 wire of the NETS section moved to TopMetal1
layout-test-routing-layer: | $(LAYOUT_CHECK_DIR)
	awk '/^NETS /{nets=1} nets && !done && /^ +NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \) *$$/{sub(/NEW Metal3/, "NEW TopMetal1"); done=1} {print}' \
	  $(LAYOUT_DEF) > $(LAYOUT_CHECK_DIR)/topmetal1.def
	$(call expect_fail,$@,routing-layers,$(call routing_check,$(LAYOUT_CHECK_DIR)/topmetal1.def))

# a stray word after the first wire of the NETS section
layout-test-routing-parse: | $(LAYOUT_CHECK_DIR)
	awk '/^NETS /{nets=1} nets && !done && /^ +NEW Metal2 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \) *$$/{$$0 = $$0 " STRAY"; done=1} {print}' \
	  $(LAYOUT_DEF) > $(LAYOUT_CHECK_DIR)/stray.def
	$(call expect_fail,$@,routing-layers,$(call routing_check,$(LAYOUT_CHECK_DIR)/stray.def))

layout-test-missing-odb: | $(LAYOUT_CHECK_DIR)
	if $(call layout_check,$(LAYOUT_CHECK_DIR)/missing.odb) > $(LAYOUT_CHECK_DIR)/$@.txt 2>&1; then \
	  echo "$@: the check passed without a database"; exit 1; fi
	tail -n 1 $(LAYOUT_CHECK_DIR)/$@.txt

layout-test-missing-def: | $(LAYOUT_CHECK_DIR)
	$(call expect_fail,$@,routing-layers,$(call routing_check,$(LAYOUT_CHECK_DIR)/missing.def))
