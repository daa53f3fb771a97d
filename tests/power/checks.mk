CHECK_DB ?= $(ECO_RESULTS)/6_final.odb
CHECK_SPEF ?= $(basename $(CHECK_DB)).spef
CHECK_WORK = $(CURDIR)/build/checks
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 3

# The netlist is the block revision's, so the activity comes from that revision's testbench and cases.
CHECK_POWER = POWER_BENCH=$(CURDIR)/$(BLOCK_SRC)/tb/pdv_tb.sv scripts/check_power.sh

# Without a SPEF beside the database the checks estimate parasitics from placement, and say so.
CHECK_PARASITICS = $(wildcard $(CHECK_SPEF))

.PHONY: idle-power idle-power-bad power-breakdown power-breakdown-bad check-vt check-vt-bad check-clocks \
	check-clocks-bad

idle-power: block-source
	POWER_WORK=$(CHECK_WORK)/power $(CHECK_POWER) $(CHECK_DB) $(CHECK_PARASITICS)

# The streaming window's activity is given for both windows, so the ratio is 1. The activity
# comes from the last idle-power run when it is newer than the database, else from a new run,
# whose verdict does not matter here.
POWER_GOOD = $(CHECK_WORK)/power
POWER_BAD = $(CHECK_WORK)/power_bad

idle-power-bad: block-source
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	if [ ! $(POWER_GOOD)/stream.saif -nt $(CHECK_DB) ]; then \
		POWER_WORK=$(POWER_GOOD) $(CHECK_POWER) $(CHECK_DB) $(CHECK_PARASITICS) > $(POWER_BAD)/good.log 2>&1 || true; \
	fi
	test -s $(POWER_GOOD)/stream.saif
	test -s $(POWER_GOOD)/stream_start.saif
	cp $(POWER_GOOD)/stream.saif $(POWER_BAD)/stream.saif
	cp $(POWER_GOOD)/stream.saif $(POWER_BAD)/idle.saif
	cp $(POWER_GOOD)/stream_start.saif $(POWER_BAD)/stream_start.saif
	cp $(POWER_GOOD)/stream_start.saif $(POWER_BAD)/idle_start.saif
	! POWER_WORK=$(POWER_BAD) $(CHECK_POWER) -a $(POWER_BAD) $(CHECK_DB) $(CHECK_PARASITICS) > $(POWER_BAD)/check.log 2>&1
	cat $(POWER_BAD)/check.log
	grep -q '^idle-power: FAIL, ratio 1.000' $(POWER_BAD)/check.log
	@echo "idle-power-bad: the check failed with the streaming activity in the idle window, as it must"

# Power by cell class, flavour and unit on the streaming window's activity, TT first and then
# SS. The activity is that of the last idle-power run when it is newer than the database.
define power_activity
	mkdir -p $(POWER_GOOD)
	if [ ! $(POWER_GOOD)/stream.saif -nt $(CHECK_DB) ] || [ ! $(POWER_GOOD)/stream_start.saif -nt $(CHECK_DB) ]; then \
		POWER_WORK=$(POWER_GOOD) $(CHECK_POWER) $(CHECK_DB) $(CHECK_PARASITICS) > $(POWER_GOOD)/idle-power.log 2>&1 || \
		echo "power-breakdown: idle-power did not pass, see $(POWER_GOOD)/idle-power.log"; \
	fi
endef

BREAKDOWN_RUN = PDV_CHECK_DB=$(CHECK_DB) PDV_CHECK_SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) scripts/power_breakdown.tcl

power-breakdown: block-source
	@for file in $(CHECK_DB) $(CHECK_SPEF); do \
		[ -f $$file ] || { echo "power-breakdown: no file $$file"; echo "power-breakdown: FAIL"; exit 1; }; \
	done
	$(power_activity)
	rm -f $(POWER_GOOD)/breakdown*
	for corner in tt ss; do \
		PDV_POWER_ACTIVITY=$(POWER_GOOD) PDV_BREAKDOWN_WORK=$(POWER_GOOD) PDV_POWER_CORNER=$$corner \
			$(BREAKDOWN_RUN) > $(POWER_GOOD)/breakdown_$$corner.log 2>&1; \
		status=$$?; grep '^power-breakdown' $(POWER_GOOD)/breakdown_$$corner.log; \
		if [ $$status -ne 0 ]; then \
			grep -q '^power-breakdown: FAIL' $(POWER_GOOD)/breakdown_$$corner.log || \
				echo "power-breakdown: the $$corner session stopped, see $(POWER_GOOD)/breakdown_$$corner.log"; \
			exit 1; \
		fi; \
	done
	tail -n 1 $(POWER_GOOD)/breakdown_ss.log | grep -q '^power-breakdown: PASS' || \
		{ echo "power-breakdown: no verdict, see $(POWER_GOOD)/breakdown_ss.log"; exit 1; }

# The streaming activity is cut in half at a line end, so the SAIF ends inside the design's scope.
BREAKDOWN_BAD = $(CHECK_WORK)/power_breakdown_bad

power-breakdown-bad: block-source
	rm -rf $(BREAKDOWN_BAD)
	mkdir -p $(BREAKDOWN_BAD)
	$(power_activity)
	test -s $(POWER_GOOD)/stream.saif
	test -s $(POWER_GOOD)/stream_start.saif
	head -n $$(($$(wc -l < $(POWER_GOOD)/stream.saif) / 2)) $(POWER_GOOD)/stream.saif > $(BREAKDOWN_BAD)/stream.saif
	cp $(POWER_GOOD)/stream_start.saif $(BREAKDOWN_BAD)/stream_start.saif
	! PDV_POWER_ACTIVITY=$(BREAKDOWN_BAD) PDV_BREAKDOWN_WORK=$(BREAKDOWN_BAD) PDV_POWER_CORNER=tt \
		$(BREAKDOWN_RUN) > $(BREAKDOWN_BAD)/check.log 2>&1
	grep '^power-breakdown' $(BREAKDOWN_BAD)/check.log
	grep -q '^power-breakdown: stream.saif ends inside .*, the file is cut short' $(BREAKDOWN_BAD)/check.log
	@echo "power-breakdown-bad: the check failed on the cut activity, as it must"

check-vt:
	mkdir -p $(CHECK_WORK)
	PDV_CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_vt.tcl > $(CHECK_WORK)/vt.log 2>&1; \
	status=$$?; grep '^check-vt' $(CHECK_WORK)/vt.log; exit $$status

# LVT cells are swapped for their SLVT twins until 40% of the cells are SLVT.
VT_BAD = $(CHECK_WORK)/vt_bad

check-vt-bad:
	rm -rf $(VT_BAD)
	mkdir -p $(VT_BAD)
	PDV_CHECK_DB=$(CHECK_DB) PDV_BAD_DB=$(VT_BAD)/swapped.odb $(CHECK_OPENROAD) tests/power/vt_swap.tcl > $(VT_BAD)/swap.log 2>&1
	! PDV_CHECK_DB=$(VT_BAD)/swapped.odb $(CHECK_OPENROAD) scripts/check_vt.tcl > $(VT_BAD)/check.log 2>&1
	grep '^check-vt' $(VT_BAD)/check.log
	grep -q '^check-vt: FAIL, SLVT [0-9.]*% of standard cells, limit 32%' $(VT_BAD)/check.log
	@echo "check-vt-bad: the check failed on the swapped cells, as it must"

check-clocks:
	mkdir -p $(CHECK_WORK)
	status=0; \
	for corner in ss ff; do \
		PDV_CHECK_DB=$(CHECK_DB) PDV_CHECK_SPEF='$(CHECK_PARASITICS)' PDV_CHECK_CORNER=$$corner \
			$(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECK_WORK)/clocks_$$corner.log 2>&1 || status=1; \
		grep '^check-clocks' $(CHECK_WORK)/clocks_$$corner.log; \
	done; \
	exit $$status

# The clock pin of the flop behind shot_data[0] is moved behind sixteen buffers. The new nets
# have no SPEF, so this run estimates parasitics. It passes only if that flop is the worst port
# flop and the check fails.
CLOCKS_BAD = $(CHECK_WORK)/clocks_bad

check-clocks-bad:
	rm -rf $(CLOCKS_BAD)
	mkdir -p $(CLOCKS_BAD)
	PDV_CHECK_DB=$(CHECK_DB) PDV_BAD_DB=$(CLOCKS_BAD)/delayed.odb PDV_BAD_FLOP=$(CLOCKS_BAD)/flop.txt \
		$(CHECK_OPENROAD) tests/power/clock_delay.tcl > $(CLOCKS_BAD)/delay.log 2>&1
	! PDV_CHECK_DB=$(CLOCKS_BAD)/delayed.odb PDV_CHECK_CORNER=ss \
		$(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CLOCKS_BAD)/check.log 2>&1
	grep '^check-clocks' $(CLOCKS_BAD)/check.log
	grep 'port flops on clk:' $(CLOCKS_BAD)/check.log | grep -qF "($$(cat $(CLOCKS_BAD)/flop.txt)/CLK)"
	@echo "check-clocks-bad: the check failed on the delayed port flop, as it must"
