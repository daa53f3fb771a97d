SCAN_WORK = $(CURDIR)/build/scan
SCAN_CHECK = $(CURDIR)/scripts/scan_check.sh
SCAN_OPENROAD = openroad -exit -no_init -no_splash -threads 3

# Without NETLIST, the netlist is written from the placed database.
ifeq ($(origin NETLIST),undefined)
NETLIST = $(SCAN_WORK)/pdv_place.v
DB ?= $(FLOW_RESULTS)/3_place.odb
endif
SCAN_REPORT ?= $(wildcard $(FLOW_REPORTS)/3_scan_chains.txt)

.PHONY: scan-check scan-check-bad

scan-check:
	SCAN_REPORT='$(SCAN_REPORT)' $(SCAN_CHECK) $(NETLIST) $(DB)

# The middle flop of chain 5 gets its SI tied low, and the middle flops of chains 2 and 12
# trade their SI nets. The check must fail these three chains and pass the rest.
SCAN_BAD = $(SCAN_WORK)/bad

scan-check-bad:
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
ifneq ($(DB),)
	test -f $(DB)
	printf '%s\n' 'read_db $(DB)' 'write_verilog $(NETLIST)' | $(SCAN_OPENROAD) > $(SCAN_BAD)/netlist.log 2>&1
endif
	SCAN_WORK=$(SCAN_BAD) SCAN_NETLIST=$(abspath $(NETLIST)) SCAN_BROKEN=$(SCAN_BAD)/pdv_broken.v \
		$(SCAN_OPENROAD) scripts/scan_break.tcl > $(SCAN_BAD)/break.log 2>&1
	! SCAN_WORK=$(SCAN_BAD)/check SCAN_REPORT= $(SCAN_CHECK) $(SCAN_BAD)/pdv_broken.v > $(SCAN_BAD)/check.log 2>&1
	cat $(SCAN_BAD)/check.log
	awk '$$1 ~ /^[0-9]+$$/ { rows++; if (($$3 == "FAIL") != ($$1 == 2 || $$1 == 5 || $$1 == 12)) bad = 1 } \
		END { exit bad || rows != 16 }' $(SCAN_BAD)/check.log
	@echo "scan-check-bad: the check failed chains 2, 5 and 12 and passed the others, as it must"
