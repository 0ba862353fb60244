FLOW ?= build/flow
HANDOFF_OUT ?= $(FLOW)/handoff
HANDOFF_CONFIG ?= signoff/carillon_exc.toml
HANDOFF_PADS ?= 56
HANDOFF_TEST_DIR ?= $(HANDOFF_OUT)/test

HANDOFF_ODB := $(FLOW)/final.odb
HANDOFF_VIEWS := $(HANDOFF_OUT)/views
HANDOFF_TABLES := $(HANDOFF_OUT)/tables
HANDOFF_PYTHON := $(PYTHON_EXE) scripts/handoff/handoff.py

# FLOW_BUILD keeps the folders that flow/common.tcl makes out of the flow folder
handoff_openroad = FLOW_BUILD=$(abspath $(HANDOFF_OUT)/work) HANDOFF_ODB=$(abspath $1) openroad -no_init -no_splash -exit
handoff_pads = HANDOFF_PAD_CSV=$2 HANDOFF_PAD_COUNT=$(HANDOFF_PADS) $(call handoff_openroad,$1) scripts/handoff/pads.tcl
handoff_spares = HANDOFF_SPARE_CSV=$2/spares.csv HANDOFF_SPARE_REACH=$2/spare_reach.csv \
  $(call handoff_openroad,$1) scripts/handoff/spares.tcl
handoff_scan = HANDOFF_SCAN_REPORT=$2 HANDOFF_SCAN_CSV=$3/scan_chains.csv HANDOFF_SCAN_SUMMARY=$3/scan_summary.csv \
  $(call handoff_openroad,$1) scripts/handoff/scan.tcl
handoff_views = HANDOFF_VIEW_DIR=$2 $(call handoff_openroad,$1) scripts/handoff/views.tcl
handoff_abstract = HANDOFF_LEF=$2 HANDOFF_PORT_CSV=$3 $(call handoff_openroad,$1) scripts/handoff/abstract.tcl

# timing models: one openroad session for each corner, then the model alone in OpenSTA
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PORTS := $(HANDOFF_OUT)/work/ports.csv
HANDOFF_MODEL_SLACKS := $(HANDOFF_OUT)/work/models
handoff_model = HANDOFF_CORNER=$2 HANDOFF_SPEF=$3 HANDOFF_SDC=constraints/func.sdc HANDOFF_MODEL=$4 NUM_THREADS=4 \
  $(call handoff_openroad,$1) scripts/handoff/timing_model.tcl
handoff_model_check = HANDOFF_MODEL=$1 HANDOFF_PORT_CSV=$2 HANDOFF_SDC=constraints/func.sdc HANDOFF_MODEL_SLACKS=$3 \
  sta -no_init -no_splash -exit scripts/handoff/model_check.tcl
handoff_compare = $(HANDOFF_PYTHON) views --flow $(FLOW) --config $(HANDOFF_CONFIG) --lef $1 --ports $(HANDOFF_PORTS) \
  --pads $(HANDOFF_TABLES)/pads.csv --models $2 --database $(HANDOFF_ODB) --out $3

HANDOFF_EXPECT := views/carillon_exc.gds views/carillon_exc_logical.gds views/carillon_exc.def \
  views/carillon_exc_logical.def views/carillon_exc.v views/carillon_exc_logical.v views/carillon_exc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),views/carillon_exc_$(corner).lib) \
  spef/carillon_exc_slow_1p08V_125C.spef spef/carillon_exc_typ_1p20V_25C.spef spef/carillon_exc_fast_1p32V_m40C.spef \
  sdc/carillon_exc_func.sdc sdc/carillon_exc_shift.sdc sdc/carillon_exc_bist.sdc \
  tables/pads.csv tables/pads.rst tables/timing.csv tables/timing.rst tables/power.csv tables/power.rst \
  tables/ir.csv tables/ir.rst tables/scan_chains.csv tables/scan_summary.csv tables/scan.rst \
  tables/spares.csv tables/spare_reach.csv tables/spares.rst tables/views.csv tables/views.rst tables/clock_power.csv

.PHONY: handoff handoff-test

handoff:
	rm -rf $(HANDOFF_VIEWS) $(HANDOFF_OUT)/spef $(HANDOFF_OUT)/sdc $(HANDOFF_TABLES) $(HANDOFF_OUT)/manifest.*
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_OUT)/spef $(HANDOFF_OUT)/sdc $(HANDOFF_TABLES) $(HANDOFF_OUT)/work

	for view in gds def v; do \
	  test -s $(FLOW)/final.$$view || { echo "handoff: missing $(FLOW)/final.$$view"; exit 1; }; \
	  cp $(FLOW)/final.$$view $(HANDOFF_VIEWS)/carillon_exc.$$view; \
	done
	$(call handoff_views,$(HANDOFF_ODB),$(HANDOFF_VIEWS))
	$(PYTHON_EXE) scripts/handoff/gds.py $(FLOW)/final.gds $(HANDOFF_VIEWS)/carillon_exc_logical.gds

	$(HANDOFF_PYTHON) spef --flow $(FLOW) --config $(HANDOFF_CONFIG) --out $(HANDOFF_OUT)/spef
	$(HANDOFF_PYTHON) sdc --flow $(FLOW) --config $(HANDOFF_CONFIG) --project . --out $(HANDOFF_OUT)/sdc

	$(call handoff_pads,$(HANDOFF_ODB),$(HANDOFF_TABLES)/pads.csv)
	$(HANDOFF_PYTHON) pads --csv $(HANDOFF_TABLES)/pads.csv --database $(HANDOFF_ODB) --out $(HANDOFF_TABLES)/pads.rst
	$(HANDOFF_PYTHON) signoff --flow $(FLOW) --config $(HANDOFF_CONFIG) --out $(HANDOFF_TABLES)
	$(call handoff_scan,$(HANDOFF_ODB),$(FLOW)/reports/scan_chains.rpt,$(HANDOFF_TABLES))
	$(HANDOFF_PYTHON) scan --summary $(HANDOFF_TABLES)/scan_summary.csv --csv $(HANDOFF_TABLES)/scan_chains.csv \
	  --shift-sdc constraints/shift.sdc --func-sdc constraints/func.sdc --database $(HANDOFF_ODB) --out $(HANDOFF_TABLES)/scan.rst
	$(call handoff_spares,$(HANDOFF_ODB),$(HANDOFF_TABLES))
	$(HANDOFF_PYTHON) spares --csv $(HANDOFF_TABLES)/spares.csv --reach $(HANDOFF_TABLES)/spare_reach.csv \
	  --database $(HANDOFF_ODB) --out $(HANDOFF_TABLES)/spares.rst

	$(call handoff_abstract,$(HANDOFF_ODB),$(HANDOFF_VIEWS)/carillon_exc.lef,$(HANDOFF_PORTS))
	rm -rf $(HANDOFF_MODEL_SLACKS) && mkdir -p $(HANDOFF_MODEL_SLACKS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_model,$(HANDOFF_ODB),$$corner,$(FLOW)/signoff/parasitics/$$corner.spef,$(HANDOFF_VIEWS)/carillon_exc_$$corner.lib) \
	    || exit 1; \
	  $(call handoff_model_check,$(HANDOFF_VIEWS)/carillon_exc_$$corner.lib,$(HANDOFF_PORTS),$(HANDOFF_MODEL_SLACKS)/$$corner.tsv) \
	    || exit 1; \
	done
	$(call handoff_compare,$(HANDOFF_VIEWS)/carillon_exc.lef,$(HANDOFF_MODEL_SLACKS),$(HANDOFF_TABLES))

	$(HANDOFF_PYTHON) manifest --expect $(HANDOFF_EXPECT) --database $(HANDOFF_ODB) --out $(HANDOFF_OUT)

# Each test feeds one script a broken input and passes only when the script fails with the expected
# message. Every test runs, even after a miss, and the misses are listed at the end.
HANDOFF_TESTS := scan-cut scan-order scan-parse no-pads pad-table no-spares spare-table no-fill gds-truncated \
  signoff-missing signoff-power signoff-ir-log signoff-other-database spef-missing sdc-changed manifest-missing \
  lef-pin-renamed lef-outline model-arc-scaled model-port-missing model-unreadable clock-power-sum

# $(call handoff_expect,TEST,MESSAGE,COMMAND)
handoff_expect = if ( $3 ) > $(HANDOFF_TEST_DIR)/$1.log 2>&1; then \
    echo "MISS $1: the broken input passed"; exit 1; fi; \
  if ! grep -q -e '$2' $(HANDOFF_TEST_DIR)/$1.log; then \
    echo "MISS $1: failed without the message '$2'"; tail -n 3 $(HANDOFF_TEST_DIR)/$1.log; exit 1; fi; \
  echo "caught $1: $$(grep -m 1 -e '$2' $(HANDOFF_TEST_DIR)/$1.log)"

HANDOFF_TEST_FLOW := $(HANDOFF_TEST_DIR)/flow
HANDOFF_REPORT := $(FLOW)/signoff/report.json
HANDOFF_SCAN_REPORT := $(FLOW)/reports/scan_chains.rpt

handoff-test:
	rm -rf $(HANDOFF_TEST_DIR)
	mkdir -p $(HANDOFF_TEST_DIR)/out $(HANDOFF_TEST_FLOW)/signoff $(HANDOFF_OUT)/work
	test -s $(HANDOFF_TABLES)/pads.csv || { echo "handoff-test: run make handoff first"; exit 1; }

	awk '/^chain 1:/ {chain = 1} chain && /^  u_/ && !done {done = 1; next} {print}' $(HANDOFF_SCAN_REPORT) \
	  > $(HANDOFF_TEST_DIR)/scan_cut.rpt
	awk '/^chain 2:/ {chain = 1} chain && /^  u_/ && ++seen == 10 {held = $$0; next} held != "" {print; print held; held = ""; next} {print}' \
	  $(HANDOFF_SCAN_REPORT) > $(HANDOFF_TEST_DIR)/scan_order.rpt
	awk 'NR == 20 {print "  stray"} {print}' $(HANDOFF_SCAN_REPORT) > $(HANDOFF_TEST_DIR)/scan_parse.rpt
	for kind in pads spares physical; do \
	  HANDOFF_BREAK=$$kind HANDOFF_BROKEN_ODB=$(abspath $(HANDOFF_TEST_DIR))/no_$$kind.odb \
	    $(call handoff_openroad,$(HANDOFF_ODB)) scripts/handoff/break_database.tcl > $(HANDOFF_TEST_DIR)/break_$$kind.log 2>&1 \
	    || { cat $(HANDOFF_TEST_DIR)/break_$$kind.log; exit 1; }; \
	done
	sed '3s/,[^,]*$$/,/' $(HANDOFF_TABLES)/pads.csv > $(HANDOFF_TEST_DIR)/pads_blank.csv
	sed '$$d' $(HANDOFF_TABLES)/spares.csv > $(HANDOFF_TEST_DIR)/spares_short.csv
	head -c 1000000 $(FLOW)/final.gds > $(HANDOFF_TEST_DIR)/truncated.gds
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_FLOW)/final.odb
	for folder in timing power ir; do ln -sf $(abspath $(FLOW))/signoff/$$folder $(HANDOFF_TEST_FLOW)/signoff/$$folder; done
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["checks"]["slack"]["items"] = [item for item in report["checks"]["slack"]["items"] if item["name"] != "hold/shift/typ_1p20V_25C"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_REPORT) $(HANDOFF_TEST_FLOW)/signoff/report.json
	mkdir -p $(HANDOFF_TEST_DIR)/power/signoff $(HANDOFF_TEST_DIR)/drop/signoff/ir
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_DIR)/power/final.odb
	for folder in timing power ir; do ln -sf $(abspath $(FLOW))/signoff/$$folder $(HANDOFF_TEST_DIR)/power/signoff/$$folder; done
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_REPORT) $(HANDOFF_TEST_DIR)/power/signoff/report.json
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_DIR)/drop/final.odb
	cp $(HANDOFF_REPORT) $(HANDOFF_TEST_DIR)/drop/signoff/report.json
	for folder in timing power; do ln -sf $(abspath $(FLOW))/signoff/$$folder $(HANDOFF_TEST_DIR)/drop/signoff/$$folder; done
	ln -sf $(abspath $(FLOW))/signoff/ir/VDD.log $(HANDOFF_TEST_DIR)/drop/signoff/ir/VDD.log
	ln -sf $(abspath $(FLOW))/signoff/ir/VDD.voltage.csv $(HANDOFF_TEST_DIR)/drop/signoff/ir/VDD.voltage.csv
	ln -sf $(abspath $(FLOW))/gate $(HANDOFF_TEST_DIR)/drop/gate
	mkdir -p $(HANDOFF_TEST_DIR)/clock/signoff $(HANDOFF_TEST_DIR)/clock/gate/standby/workload
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_DIR)/clock/final.odb
	for item in report.json timing power ir; do ln -sf $(abspath $(FLOW))/signoff/$$item $(HANDOFF_TEST_DIR)/clock/signoff/$$item; done
	for item in power.json bench.log; do \
	  ln -sf $(abspath $(FLOW))/gate/standby/workload/$$item $(HANDOFF_TEST_DIR)/clock/gate/standby/workload/$$item; done
	awk -F, -v OFS=, '$$1 == "tree" {$$6 = sprintf("%.6e", $$6 / 2)} {print}' $(FLOW)/gate/standby/workload/clock.csv \
	  > $(HANDOFF_TEST_DIR)/clock/gate/standby/workload/clock.csv
	mkdir -p $(HANDOFF_TEST_DIR)/other/signoff
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_DIR)/other/final.odb
	ln -sf $(abspath $(FLOW))/signoff/parasitics $(HANDOFF_TEST_DIR)/other/signoff/parasitics
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {name: ("0" * 64 if name.endswith("final.odb") else digest) for name, digest in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_REPORT) $(HANDOFF_TEST_DIR)/other/signoff/report.json
	mkdir -p $(HANDOFF_TEST_DIR)/lost/signoff/parasitics
	ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_TEST_DIR)/lost/final.odb
	cp $(HANDOFF_REPORT) $(HANDOFF_TEST_DIR)/lost/signoff/report.json
	for corner in slow_1p08V_125C typ_1p20V_25C; do \
	  ln -sf $(abspath $(FLOW))/signoff/parasitics/$$corner.spef $(HANDOFF_TEST_DIR)/lost/signoff/parasitics/$$corner.spef; done
	mkdir -p $(HANDOFF_TEST_DIR)/project
	cp -r constraints $(HANDOFF_TEST_DIR)/project/constraints
	echo 'set_max_fanout 8 [current_design]' >> $(HANDOFF_TEST_DIR)/project/constraints/shift.sdc
	sed 's/^  PIN spi_miso$$/  PIN spi_mis0/; s/^  END spi_miso$$/  END spi_mis0/' $(HANDOFF_VIEWS)/carillon_exc.lef \
	  > $(HANDOFF_TEST_DIR)/renamed.lef
	sed 's/^  SIZE \([0-9.]*\) BY /  SIZE 2600 BY /' $(HANDOFF_VIEWS)/carillon_exc.lef > $(HANDOFF_TEST_DIR)/outline.lef
	mkdir -p $(HANDOFF_TEST_DIR)/models $(HANDOFF_TEST_DIR)/short
	cp $(HANDOFF_MODEL_SLACKS)/*.tsv $(HANDOFF_TEST_DIR)/models/
	cp $(HANDOFF_MODEL_SLACKS)/*.tsv $(HANDOFF_TEST_DIR)/short/
	sed -i '/^host_valid\t/d' $(HANDOFF_TEST_DIR)/short/typ_1p20V_25C.tsv
	awk '/^    pin\("host_ready"\)/ {inside = 1} inside && /^    }/ {inside = 0} \
	  inside && /values\("/ && !/index/ {match($$0, /"[^"]*"/); split(substr($$0, RSTART + 1, RLENGTH - 2), numbers, ","); \
	  text = ""; for (index_ = 1; index_ in numbers; index_++) text = text (index_ > 1 ? "," : "") sprintf("%.5f", numbers[index_] * 1.1); \
	  $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1)} {print}' \
	  $(HANDOFF_VIEWS)/carillon_exc_slow_1p08V_125C.lib > $(HANDOFF_TEST_DIR)/scaled.lib
	head -c 20000 $(HANDOFF_VIEWS)/carillon_exc_slow_1p08V_125C.lib > $(HANDOFF_TEST_DIR)/truncated.lib

	misses=0; \
	for test in $(HANDOFF_TESTS); do $(MAKE) --no-print-directory handoff-test-$$test || misses=$$((misses + 1)); done; \
	echo "handoff-test: $$(( $(words $(HANDOFF_TESTS)) - misses )) of $(words $(HANDOFF_TESTS)) broken inputs caught"; \
	test $$misses -eq 0

.PHONY: $(addprefix handoff-test-,$(HANDOFF_TESTS))

handoff-test-scan-cut:
	@$(call handoff_expect,$@,chain 1 has [0-9]* flops listed against [0-9]* in its header,$(call handoff_scan,$(HANDOFF_ODB),$(HANDOFF_TEST_DIR)/scan_cut.rpt,$(HANDOFF_TEST_DIR)/out))

handoff-test-scan-order:
	@$(call handoff_expect,$@,chain 2 position [0-9]*: the report has,$(call handoff_scan,$(HANDOFF_ODB),$(HANDOFF_TEST_DIR)/scan_order.rpt,$(HANDOFF_TEST_DIR)/out))

handoff-test-scan-parse:
	@$(call handoff_expect,$@,unparsed line,$(call handoff_scan,$(HANDOFF_ODB),$(HANDOFF_TEST_DIR)/scan_parse.rpt,$(HANDOFF_TEST_DIR)/out))

handoff-test-no-pads:
	@$(call handoff_expect,$@,0 pads in the database,$(call handoff_pads,$(HANDOFF_TEST_DIR)/no_pads.odb,$(HANDOFF_TEST_DIR)/out/pads.csv))

handoff-test-pad-table:
	@$(call handoff_expect,$@,unparsed row,$(HANDOFF_PYTHON) pads --csv $(HANDOFF_TEST_DIR)/pads_blank.csv --database $(HANDOFF_ODB) \
	  --out $(HANDOFF_TEST_DIR)/out/pads.rst)

handoff-test-no-spares:
	@$(call handoff_expect,$@,no spare groups,$(call handoff_spares,$(HANDOFF_TEST_DIR)/no_spares.odb,$(HANDOFF_TEST_DIR)/out))

handoff-test-spare-table:
	@$(call handoff_expect,$@,counts [0-9]* groups,$(HANDOFF_PYTHON) spares --csv $(HANDOFF_TEST_DIR)/spares_short.csv \
	  --reach $(HANDOFF_TABLES)/spare_reach.csv --database $(HANDOFF_ODB) --out $(HANDOFF_TEST_DIR)/out/spares.rst)

handoff-test-no-fill:
	@$(call handoff_expect,$@,not a final database,$(call handoff_views,$(HANDOFF_TEST_DIR)/no_physical.odb,$(HANDOFF_TEST_DIR)/out))

handoff-test-gds-truncated:
	@$(call handoff_expect,$@,truncated.gds,$(PYTHON_EXE) scripts/handoff/gds.py $(HANDOFF_TEST_DIR)/truncated.gds $(HANDOFF_TEST_DIR)/out/logical.gds)

handoff-test-signoff-missing:
	@$(call handoff_expect,$@,no slack item hold/shift/typ_1p20V_25C,$(HANDOFF_PYTHON) signoff --flow $(HANDOFF_TEST_FLOW) \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)

handoff-test-signoff-power:
	@$(call handoff_expect,$@,no power section,$(HANDOFF_PYTHON) signoff --flow $(HANDOFF_TEST_DIR)/power \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)

handoff-test-signoff-ir-log:
	@$(call handoff_expect,$@,ir/VSS.log,$(HANDOFF_PYTHON) signoff --flow $(HANDOFF_TEST_DIR)/drop \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)

handoff-test-signoff-other-database:
	@$(call handoff_expect,$@,judged another database,$(HANDOFF_PYTHON) spef --flow $(HANDOFF_TEST_DIR)/other \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)

handoff-test-spef-missing:
	@$(call handoff_expect,$@,fast_1p32V_m40C.spef,$(HANDOFF_PYTHON) spef --flow $(HANDOFF_TEST_DIR)/lost \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)

handoff-test-sdc-changed:
	@$(call handoff_expect,$@,constraints/shift.sdc differs,$(HANDOFF_PYTHON) sdc --flow $(FLOW) --config $(HANDOFF_CONFIG) \
	  --project $(HANDOFF_TEST_DIR)/project --out $(HANDOFF_TEST_DIR)/out)

handoff-test-manifest-missing:
	@$(call handoff_expect,$@,missing or empty input,$(HANDOFF_PYTHON) manifest --expect $(HANDOFF_EXPECT) views/absent.gds \
	  --database $(HANDOFF_ODB) --out $(HANDOFF_OUT))

handoff-test-lef-pin-renamed:
	@$(call handoff_expect,$@,database port spi_miso has no pin,$(call handoff_compare,$(HANDOFF_TEST_DIR)/renamed.lef,$(HANDOFF_MODEL_SLACKS),$(HANDOFF_TEST_DIR)/out))

handoff-test-lef-outline:
	@$(call handoff_expect,$@,is not the die area,$(call handoff_compare,$(HANDOFF_TEST_DIR)/outline.lef,$(HANDOFF_MODEL_SLACKS),$(HANDOFF_TEST_DIR)/out))

handoff-test-model-arc-scaled:
	@$(call handoff_expect,$@,error: slow_1p08V_125C host_ready setup,$(call handoff_model_check,$(HANDOFF_TEST_DIR)/scaled.lib,$(HANDOFF_PORTS),$(HANDOFF_TEST_DIR)/models/slow_1p08V_125C.tsv) \
	  && $(call handoff_compare,$(HANDOFF_VIEWS)/carillon_exc.lef,$(HANDOFF_TEST_DIR)/models,$(HANDOFF_TEST_DIR)/out))

handoff-test-model-port-missing:
	@$(call handoff_expect,$@,timed host_valid apart from the ports,$(call handoff_compare,$(HANDOFF_VIEWS)/carillon_exc.lef,$(HANDOFF_TEST_DIR)/short,$(HANDOFF_TEST_DIR)/out))

handoff-test-model-unreadable:
	@$(call handoff_expect,$@,handoff: .*truncated.lib,$(call handoff_model_check,$(HANDOFF_TEST_DIR)/truncated.lib,$(HANDOFF_PORTS),$(HANDOFF_TEST_DIR)/out/truncated.tsv))

handoff-test-clock-power-sum:
	@$(call handoff_expect,$@,the clock parts add up to,$(HANDOFF_PYTHON) signoff --flow $(HANDOFF_TEST_DIR)/clock \
	  --config $(HANDOFF_CONFIG) --out $(HANDOFF_TEST_DIR)/out)
