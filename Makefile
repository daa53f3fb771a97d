SIGNOFF_CONFIG = signoff/pdv.toml
SIGNOFF_JOBS = 4
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: all test ci early cases signoff picture clean

all: final

include flow/Makefile.flow
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/power/checks.mk

# landing checks: lock, sources, testbench
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,goals --out build/signoff/test

# constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: test place early check-floorplan check-floorplan-bad

cases:
	python3 tests/gen_cases.py

signoff: final
	$(SIGNOFF) --out build/signoff/pdv

# README picture from the flow's final image of the routed block
picture:
	convert $(FLOW_REPORTS)/final_all.webp.png -resize 560x -strip -colors 64 PNG8:doc/images/pdv_routed.png

clean:
	rm -rf build/flow build/signoff
