# ECO 1: revision 2 of the block (the FIRST_FAIL register), made on release 1.3's routed database.
#
# Release 1.3's sources stay as they are, so that make still builds its database. The change is a
# set of patches in eco/ for patch -p1 against those sources, applied here to a copy under
# build/eco1/src. The copy's design.json names the copy's files, since signoff runs every bench
# and tool from the project's root.

ECO1_WORK = build/eco1
ECO1_SRC = $(ECO1_WORK)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_SIGNOFF = signoff run signoff/pdv_eco1.toml -j $(SIGNOFF_JOBS)

.PHONY: eco1-source eco1-test eco1-synth eco1 eco1-base eco1-stage eco1-own-checks

eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases tests/gen_cases.py $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"tb/#"$(ECO1_SRC)/tb/#' \
		-e 's#"tests/cases"#"$(ECO1_SRC)/tests/cases"#' -e 's#"model/#"$(ECO1_SRC)/model/#' $(ECO1_SRC)/design.json
	! grep -n '"\(rtl\|tb\|model\)/\|"tests/cases"' $(ECO1_SRC)/design.json

# landing checks of revision 2: lock, sources, bench, coverage and mutants on the patched copy
eco1-test: eco1-source
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco1-test

# the patched copy, synthesized with the project's synthesis script
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/pdv/eco1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

eco1-synth: eco1-source
	rm -rf $(ECO1_RESULTS) $(FLOW_WORK)/logs/asap7/pdv/eco1 $(FLOW_WORK)/reports/asap7/pdv/eco1 $(FLOW_WORK)/objects/asap7/pdv/eco1
	$(ECO1_ORFS) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO1_SRC)/rtl/*.v | sort | tr '\n' ' ')" synth
	test -s $(ECO1_RESULTS)/1_2_yosys.v

# The stage on release 1.3's final database. The gates of eco/first_fail_logic.v are mapped by
# Yosys and written as Tcl lists, and flow/eco1.tcl adds them with the FIRST_FAIL flops, clocks
# and stitches the flops, routes every changed net and repairs hold. ORFS then reports, extracts
# and streams the result as the flow variant eco1.
ECO1_STAGE = $(ECO1_ORFS) PDV_ECO1_CELLS=$(CURDIR)/$(ECO1_WORK)/first_fail_cells.tcl \
	PDV_ECO1_FLOP=SDFHx1_ASAP7_75t_R PDV_ECO1_LEAF_EXTRA=$(PDV_ECO1_LEAF_EXTRA) \
	PDV_ECO1_CHAIN13_FLOPS=$(PDV_ECO1_CHAIN13_FLOPS) PDV_ECO1_CLOCK_SPREAD=$(PDV_ECO1_CLOCK_SPREAD) \
	PDV_ECO_HOLD_TARGET=$(PDV_ECO_HOLD_TARGET) PDV_ECO_HOLD_REPAIR=$(PDV_ECO_HOLD_REPAIR) \
	PDV_ECO_HOLD_ROUNDS=$(PDV_ECO_HOLD_ROUNDS) PDV_ECO1_SETUP_MARGIN=$(PDV_ECO1_SETUP_MARGIN)
# New flops a leaf of u_regs may take, over the 20 sinks that the tree gives a leaf.
PDV_ECO1_LEAF_EXTRA = 3
# Of the 18 new flops, the ten western ones go into chain 13 and the rest into chain 14.
PDV_ECO1_CHAIN13_FLOPS = 10
# setup margin in ps that the resizer gives the new paths, the recovery's margin of release 1.3
PDV_ECO1_SETUP_MARGIN = 10
# ps that a new clock pin may lie outside its leaf's arrivals and above its slowest slew
PDV_ECO1_CLOCK_SPREAD = 10

# The stage is made for release 1.3's final database. Once flow/config.mk reads another RTL than
# rtl/, the flow's database is another revision's, and the stage and its checks stop here.
eco1-base:
	@grep -qF 'export VERILOG_FILES = $$(sort $$(wildcard $$(PDV_ROOT)/rtl/*.v))' flow/config.mk || \
		{ echo "eco1: the flow no longer builds release 1.3, so ECO 1 cannot run on its database; check out 66baa9d to run it"; exit 1; }

eco1: eco1-base eco eco1-synth
	$(MAKE) --no-print-directory eco1-stage

eco1-stage: eco1-base
	rm -rf $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_* $(FLOW_WORK)/logs/asap7/pdv/eco1/6_* $(FLOW_WORK)/reports/asap7/pdv/eco1/6_*
	LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM ECO1_WORK=$(ECO1_WORK) yosys -q -c eco/first_fail_logic.tcl
	python3 eco/first_fail_cells.py $(ECO1_WORK)/first_fail_logic.json $(ECO1_WORK)/first_fail_cells.tcl
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_0_routed.spef
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ECO1_RESULTS)/6_final.gds

# the own checks of make signoff on the ECO's database, each in a folder of its own
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/pdv/eco1
ECO1_CHECKS = ECO_RESULTS=$(ECO1_RESULTS) CHECK_WORK=$(CURDIR)/$(ECO1_WORK)/checks \
	ANALYSIS_RESULTS=$(ECO1_RESULTS) ANALYSIS_WORK=$(CURDIR)/$(ECO1_WORK)/checks/analysis \
	VIEWS=$(CURDIR)/$(ECO1_WORK)/views VIEWS_READ_WORK=$(CURDIR)/$(ECO1_WORK)/views_read \
	SCAN_WORK=$(CURDIR)/$(ECO1_WORK)/scan FINAL_NETLIST=$(CURDIR)/$(ECO1_WORK)/scan/pdv_final.v \
	SCAN_REPORT=$(ECO1_REPORTS)/6_eco1_scan_chains.txt XCHECK_WORK=$(ECO1_WORK)/xcheck

# The floorplan check reads release 1.3's placed database, which the ECO leaves as it is.
ECO1_OWN_CHECKS = $(filter-out check-floorplan,$(OWN_CHECKS))

eco1-own-checks: eco1-base
	$(MAKE) -k $(ECO1_OWN_CHECKS) $(ECO1_CHECKS)
