# The routed database is the one that the own checks read, and the stage databases are the flow's.
ANALYSIS_RESULTS ?= $(FLOW_RESULTS)
ANALYSIS_DB ?= $(CHECK_DB)
ANALYSIS_SPEF ?= $(basename $(ANALYSIS_DB)).spef
ANALYSIS_SYNTH_DB ?= $(ANALYSIS_RESULTS)/1_synth.odb
ANALYSIS_WORK = $(CURDIR)/build/checks/analysis
ANALYSIS_OPENROAD = openroad -exit -no_init -no_splash -threads 2

.PHONY: cell-origin cell-origin-bad timing-correlation timing-correlation-bad

cell-origin:
	mkdir -p $(ANALYSIS_WORK)
	rm -f $(ANALYSIS_WORK)/cell_origin.txt
	PDV_ANALYSIS_DB=$(ANALYSIS_DB) PDV_ANALYSIS_SYNTH_DB=$(ANALYSIS_SYNTH_DB) PDV_ANALYSIS_REPORT=$(ANALYSIS_WORK)/cell_origin.txt \
		$(ANALYSIS_OPENROAD) tests/analysis/cell_origin.tcl > $(ANALYSIS_WORK)/cell_origin.log 2>&1; \
	status=$$?; grep '^cell-origin' $(ANALYSIS_WORK)/cell_origin.log; \
	test $$status -eq 0 && cat $(ANALYSIS_WORK)/cell_origin.txt

# The synthesis database has neither tap cells nor a clock tree.
cell-origin-bad:
	rm -rf $(ANALYSIS_WORK)/bad/cell_origin.*
	mkdir -p $(ANALYSIS_WORK)/bad
	! PDV_ANALYSIS_DB=$(ANALYSIS_SYNTH_DB) PDV_ANALYSIS_SYNTH_DB=$(ANALYSIS_SYNTH_DB) PDV_ANALYSIS_REPORT=$(ANALYSIS_WORK)/bad/cell_origin.txt \
		$(ANALYSIS_OPENROAD) tests/analysis/cell_origin.tcl > $(ANALYSIS_WORK)/bad/cell_origin.log 2>&1
	grep '^cell-origin' $(ANALYSIS_WORK)/bad/cell_origin.log
	grep -q '^cell-origin: no tap cells' $(ANALYSIS_WORK)/bad/cell_origin.log
	@echo "cell-origin-bad: the analysis failed on the synthesis database, as it must"

# stage, database and corner of each session
TIMING_RUNS = place:$(ANALYSIS_RESULTS)/3_place.odb:ss cts:$(ANALYSIS_RESULTS)/4_cts.odb:ss \
	grt:$(ANALYSIS_RESULTS)/5_1_grt.odb:ss final:$(ANALYSIS_DB):ss \
	grt:$(ANALYSIS_RESULTS)/5_1_grt.odb:ff final:$(ANALYSIS_DB):ff
TIMING_WORK = $(ANALYSIS_WORK)/timing

timing-correlation:
	rm -rf $(TIMING_WORK)
	mkdir -p $(TIMING_WORK)
	status=0; \
	for run in $(TIMING_RUNS); do \
		set -- $$(echo $$run | tr : ' '); \
		PDV_ANALYSIS_STAGE=$$1 PDV_ANALYSIS_DB=$$2 PDV_ANALYSIS_CORNER=$$3 PDV_ANALYSIS_SPEF=$(ANALYSIS_SPEF) \
		PDV_ANALYSIS_RESULT=$(TIMING_WORK)/$$1_$$3.txt \
		PDV_ANALYSIS_ENABLES=$$(test $$1:$$3 = final:ss && echo $(TIMING_WORK)/enables.txt) \
			$(ANALYSIS_OPENROAD) tests/analysis/stage_timing.tcl > $(TIMING_WORK)/$$1_$$3.log 2>&1 || status=1; \
		grep '^timing-correlation' $(TIMING_WORK)/$$1_$$3.log | grep -E ': (database|parasitics|FAIL|no |more )'; \
	done; \
	test $$status -eq 0
	python3 tests/analysis/timing_table.py $(TIMING_WORK) > $(ANALYSIS_WORK)/timing_correlation.txt; \
	status=$$?; cat $(ANALYSIS_WORK)/timing_correlation.txt; exit $$status

# The placed database with the routed SPEF, whose nets for the clock tree and the repair
# buffers it does not have.
timing-correlation-bad:
	rm -rf $(ANALYSIS_WORK)/bad/timing.*
	mkdir -p $(ANALYSIS_WORK)/bad
	! PDV_ANALYSIS_STAGE=final PDV_ANALYSIS_DB=$(ANALYSIS_RESULTS)/3_place.odb PDV_ANALYSIS_CORNER=ss \
		PDV_ANALYSIS_SPEF=$(ANALYSIS_SPEF) PDV_ANALYSIS_RESULT=$(ANALYSIS_WORK)/bad/timing.txt \
		$(ANALYSIS_OPENROAD) tests/analysis/stage_timing.tcl > $(ANALYSIS_WORK)/bad/timing.log 2>&1
	grep '^timing-correlation' $(ANALYSIS_WORK)/bad/timing.log
	grep -q 'does not belong to the database' $(ANALYSIS_WORK)/bad/timing.log
	@echo "timing-correlation-bad: the analysis failed on the placed database with the routed SPEF, as it must"

# arrival of scan_en at every scan enable in shift, for the tester's settling time
.PHONY: scan-enable-timing scan-enable-timing-bad

scan-enable-timing:
	mkdir -p $(ANALYSIS_WORK)
	PDV_ANALYSIS_DB=$(ANALYSIS_DB) PDV_ANALYSIS_SPEF=$(ANALYSIS_SPEF) \
		$(ANALYSIS_OPENROAD) tests/analysis/scan_enable.tcl > $(ANALYSIS_WORK)/scan_enable.log 2>&1; \
	status=$$?; grep '^scan-enable' $(ANALYSIS_WORK)/scan_enable.log; exit $$status

# One scan flop's SE is moved to an undriven net, so it has no arrival. The check must fail on it.
SCAN_ENABLE_BAD = $(ANALYSIS_WORK)/scan_enable_bad

scan-enable-timing-bad:
	rm -rf $(SCAN_ENABLE_BAD)
	mkdir -p $(SCAN_ENABLE_BAD)
	PDV_ANALYSIS_DB=$(ANALYSIS_DB) PDV_CUT_DB=$(SCAN_ENABLE_BAD)/cut.odb \
		$(ANALYSIS_OPENROAD) tests/analysis/scan_enable_cut.tcl > $(SCAN_ENABLE_BAD)/cut.log 2>&1
	! PDV_ANALYSIS_DB=$(SCAN_ENABLE_BAD)/cut.odb PDV_ANALYSIS_SPEF=$(ANALYSIS_SPEF) \
		$(ANALYSIS_OPENROAD) tests/analysis/scan_enable.tcl > $(SCAN_ENABLE_BAD)/check.log 2>&1
	grep '^scan-enable' $(SCAN_ENABLE_BAD)/check.log
	grep -q '^scan-enable: 1 of [0-9]* scan enable pins have no arrival' $(SCAN_ENABLE_BAD)/check.log
	@echo "scan-enable-timing-bad: the check failed on the scan enable without an arrival, as it must"

# How far the final database can move down in drive strength, one size a step and the
# fractional-drive cells included, with the setup margin of the leakage recovery, the hold target
# and the pin limits held, and the power of the result on the streaming activity at TT. The moved
# cells keep their old wires, so the probe says what the paths allow and nothing of the router.
.PHONY: downsize-probe

PROBE_WORK = $(FLOW_WORK)/downsize_probe
PROBE_RESULTS = $(PROBE_WORK)/results/asap7/pdv/probe
PDV_PROBE_STEPS = 300 200 150 100 70 50 35 25 15

downsize-probe: block-source
	rm -rf $(PROBE_WORK)
	mkdir -p $(PROBE_RESULTS) $(PROBE_WORK)/power $(ANALYSIS_WORK)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(PROBE_RESULTS)
	$(ORFS) WORK_HOME=$(PROBE_WORK) FLOW_VARIANT=probe PDV_FLOW_DIR=$(CURDIR)/flow \
		PDV_PROBE_SETUP_MARGIN=$(PDV_ECO_POWER_MARGIN) PDV_PROBE_HOLD_TARGET=$(PDV_ECO_HOLD_TARGET) \
		PDV_PROBE_STEPS='$(PDV_PROBE_STEPS)' PDV_PROBE_REPORT=$(ANALYSIS_WORK)/downsize_probe.txt \
		PDV_PROBE_DB=$(PROBE_RESULTS)/6_probe.odb PDV_PROBE_MOVED=$(PROBE_RESULTS)/moved.txt \
		run RUN_SCRIPT=$(CURDIR)/tests/analysis/downsize_probe.tcl RUN_LOG_NAME_STEM=downsize_probe
	$(power_activity)
	PDV_CHECK_DB=$(PROBE_RESULTS)/6_probe.odb PDV_CHECK_SPEF=$(CHECK_SPEF) PDV_POWER_ACTIVITY=$(POWER_GOOD) \
		PDV_BREAKDOWN_WORK=$(PROBE_WORK)/power PDV_POWER_CORNER=tt $(CHECK_OPENROAD) scripts/power_breakdown.tcl \
		> $(PROBE_WORK)/power/breakdown_tt.log 2>&1; \
	status=$$?; grep '^power-breakdown' $(PROBE_WORK)/power/breakdown_tt.log; exit $$status
	cat $(ANALYSIS_WORK)/downsize_probe.txt

# The probe's moved cells routed again on its database, extracted, timed and measured.
.PHONY: downsize-route

downsize-route: block-source
	test -s $(PROBE_RESULTS)/6_probe.odb
	test -s $(PROBE_RESULTS)/moved.txt
	mkdir -p $(PROBE_WORK)/routed_power
	$(ORFS) WORK_HOME=$(PROBE_WORK) FLOW_VARIANT=probe PDV_FLOW_DIR=$(CURDIR)/flow PDV_PROBE_MOVED=$(PROBE_RESULTS)/moved.txt \
		run RUN_SCRIPT=$(CURDIR)/tests/analysis/downsize_route.tcl RUN_LOG_NAME_STEM=downsize_route
	$(power_activity)
	PDV_CHECK_DB=$(PROBE_RESULTS)/6_routed_probe.odb PDV_CHECK_SPEF=$(PROBE_RESULTS)/6_routed_probe.spef \
		PDV_POWER_ACTIVITY=$(POWER_GOOD) PDV_BREAKDOWN_WORK=$(PROBE_WORK)/routed_power PDV_POWER_CORNER=tt \
		$(CHECK_OPENROAD) scripts/power_breakdown.tcl > $(PROBE_WORK)/routed_power.log 2>&1; \
	status=$$?; grep '^power-breakdown' $(PROBE_WORK)/routed_power.log; exit $$status

# Leaf clock buffer sizes: worst clock pin slew of each leaf at each size, at SS, on the global
# route estimate and on the extracted wires of the flow's routed database (before the ECO stage,
# with the same cells as at global route), and the selection limit on the estimate that follows.
LEAF_WORK = $(ANALYSIS_WORK)/leaf
LEAF_SIZES = BUFx24 BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f
LEAF_TARGET = 44
LEAF_CHOICE = BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f

.PHONY: leaf-correlation leaf-correlation-bad

leaf-correlation:
	rm -rf $(LEAF_WORK)
	mkdir -p $(LEAF_WORK)
	status=0; \
	for run in grt:$(ANALYSIS_RESULTS)/5_1_grt.odb final:$(ANALYSIS_RESULTS)/6_final.odb; do \
		set -- $$(echo $$run | tr : ' '); \
		PDV_ANALYSIS_STAGE=$$1 PDV_ANALYSIS_DB=$$2 PDV_ANALYSIS_CORNER=ss PDV_ANALYSIS_SPEF=$(ANALYSIS_RESULTS)/6_final.spef \
		PDV_ANALYSIS_SIZES="$(LEAF_SIZES)" PDV_ANALYSIS_RESULT=$(LEAF_WORK)/$$1.tsv \
			$(ANALYSIS_OPENROAD) tests/analysis/leaf_slew.tcl > $(LEAF_WORK)/$$1.log 2>&1 || status=1; \
		grep '^leaf-slew' $(LEAF_WORK)/$$1.log; \
	done; \
	test $$status -eq 0
	python3 tests/analysis/leaf_limit.py $(LEAF_WORK)/grt.tsv $(LEAF_WORK)/final.tsv $(LEAF_TARGET) $(LEAF_CHOICE) \
		> $(LEAF_WORK)/leaf_limit.txt; status=$$?; cat $(LEAF_WORK)/leaf_limit.txt; exit $$status

# the extracted file without its last leaf
leaf-correlation-bad:
	mkdir -p $(LEAF_WORK)/bad
	head -n -$(words $(LEAF_SIZES)) $(LEAF_WORK)/final.tsv > $(LEAF_WORK)/bad/final.tsv
	! python3 tests/analysis/leaf_limit.py $(LEAF_WORK)/grt.tsv $(LEAF_WORK)/bad/final.tsv $(LEAF_TARGET) $(LEAF_CHOICE) \
		> $(LEAF_WORK)/bad/leaf_limit.txt
	cat $(LEAF_WORK)/bad/leaf_limit.txt
	grep -q '^leaf-limit: the two files differ' $(LEAF_WORK)/bad/leaf_limit.txt
	@echo "leaf-correlation-bad: the limit failed on a file without its last leaf, as it must"

# Cells and pin shapes around each violation that detailed routing left in an ECO hold round,
# read from the database that the stage writes when its routing fails, and the classes of the
# new cells next to violations against all new cells.
.PHONY: route-violations route-violations-bad

ECO_REPORTS = $(FLOW_WORK)/reports/asap7/pdv/eco
ROUTE_VIOLATIONS_ROUND ?= 1
ROUTE_VIOLATIONS_DB ?= $(ECO_RESULTS)/6_eco_failed_$(ROUTE_VIOLATIONS_ROUND).odb
ROUTE_VIOLATIONS_DRC ?= $(ECO_REPORTS)/6_eco_drc_$(ROUTE_VIOLATIONS_ROUND).rpt
ROUTE_VIOLATIONS_BEFORE ?= $(ECO_REPORTS)/6_eco_before_$(ROUTE_VIOLATIONS_ROUND).txt

route-violations:
	mkdir -p $(ANALYSIS_WORK)
	PDV_ANALYSIS_DB=$(ROUTE_VIOLATIONS_DB) PDV_ANALYSIS_DRC=$(ROUTE_VIOLATIONS_DRC) \
		PDV_ANALYSIS_BEFORE=$(ROUTE_VIOLATIONS_BEFORE) PDV_ANALYSIS_RESULT=$(ANALYSIS_WORK)/route_violations.txt \
		$(ANALYSIS_OPENROAD) tests/analysis/route_violations.tcl > $(ANALYSIS_WORK)/route_violations.log 2>&1; \
	status=$$?; grep '^route-violations' $(ANALYSIS_WORK)/route_violations.log; exit $$status

# A report without a violation, and one with a line that is not in the router's format.
route-violations-bad:
	rm -rf $(ANALYSIS_WORK)/bad/route_violations.*
	mkdir -p $(ANALYSIS_WORK)/bad
	: > $(ANALYSIS_WORK)/bad/route_violations.empty.rpt
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbox (1, 2) - (3, 4) on M2\n' > $(ANALYSIS_WORK)/bad/route_violations.garbled.rpt
	for report in empty garbled; do \
		! PDV_ANALYSIS_DB=$(ROUTE_VIOLATIONS_DB) PDV_ANALYSIS_DRC=$(ANALYSIS_WORK)/bad/route_violations.$$report.rpt \
			PDV_ANALYSIS_BEFORE=$(ROUTE_VIOLATIONS_BEFORE) PDV_ANALYSIS_RESULT=$(ANALYSIS_WORK)/bad/route_violations.$$report.txt \
			$(ANALYSIS_OPENROAD) tests/analysis/route_violations.tcl > $(ANALYSIS_WORK)/bad/route_violations.$$report.log 2>&1 || exit 1; \
		grep '^route-violations: FAIL' $(ANALYSIS_WORK)/bad/route_violations.$$report.log || exit 1; \
	done
	@echo "route-violations-bad: the analysis failed on an empty and on a garbled report, as it must"
