SIGNOFF_CONFIG = signoff/pdv_rev4.toml
SIGNOFF_JOBS = 4
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: all test rev1-test ci early cases signoff own-checks scan-check-final xcheck-final picture clean

all: final

include flow/Makefile.flow
include flow/eco.mk
include flow/views.mk
include eco/eco1.mk
include rev3/rev3.mk
include rev4/rev4.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/power/checks.mk
include tests/analysis/analysis.mk

# Landing checks (lock, sources, testbench, coverage, mutants) of revision 1 on the locked sources
# and of revision 4 on the patched copy. The goals need a whole run and are judged in make signoff.
REV1_SIGNOFF = signoff run signoff/pdv.toml -j $(SIGNOFF_JOBS)

test: rev1-test rev4-test

rev1-test:
	$(REV1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/test

# constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The landing checks of revisions 1 and 4 run beside placement. The flow runs in a make of its own
# without jobs, since ORFS's steps fail when a parallel make hands them its job slots. Revision 4's
# copy is written first, so that the two makes find it in place and leave it alone.
CI_TESTS_LOG = build/ci_tests.log

ci:
	mkdir -p build
	$(MAKE) --no-print-directory block-source
	$(MAKE) --no-print-directory -j 2 test > $(CI_TESTS_LOG) 2>&1 & tests=$$!; \
	$(MAKE) --no-print-directory -j 1 place; placed=$$?; \
	wait $$tests; tested=$$?; cat $(CI_TESTS_LOG); \
	test $$placed -eq 0 && test $$tested -eq 0
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-bad stage-key-bad ref-path-fault

cases:
	python3 tests/gen_cases.py

# The whole sign-off run of revision 4 and every own check on its final database. The run writes
# its figures to runs/signoff.csv (SIGNOFF_RECORD empty to leave the file alone).
# The sign-off run has a line of its own without $(MAKE), since make -n runs every line that
# names it. A failure is kept in a file, so that the own checks still run.
FINAL_NETLIST = $(CURDIR)/build/scan/pdv_final.v
SIGNOFF_RECORD = --record
SIGNOFF_FAILED = build/signoff/signoff.failed

signoff: eco
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff/pdv_rev4 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k own-checks || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

OWN_CHECKS = check-floorplan scan-check-final xcheck-final idle-power power-breakdown check-vt check-clocks cell-origin \
	scan-enable-timing views-read

own-checks: $(OWN_CHECKS)

scan-check-final:
	$(MAKE) scan-check NETLIST=$(FINAL_NETLIST) DB=$(ECO_RESULTS)/6_final.odb

xcheck-final: scan-check-final
	$(MAKE) xcheck-netlist NETLIST=$(FINAL_NETLIST)

# README picture of the routed block, drawn without the supply grid. OpenROAD reads the
# database and KLayout's Python module draws the picture.
PYTHON_EXE ?= python3
PICTURE_WORK = build/picture

picture: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_WORK)
	openroad -python -no_init -no_splash -exit scripts/routed_picture.py shapes $< $(PICTURE_WORK)/shapes.npz
	$(PYTHON_EXE) scripts/routed_picture.py draw $(PICTURE_WORK)/shapes.npz doc/images/pdv_routed.png

clean:
	rm -rf build/flow build/signoff
