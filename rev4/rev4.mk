# Revision 4 of the block: revision 3 with the port admission of the intake, which takes a beat only
# while the result queue has room for every tile end and trailer held and for the most that the next
# beat can ask (Interface, Stream order and flow control).
#
# Revision 4 is the locked sources with the patches of revisions 2 and 3 and then its own
# (rev4/*.patch), applied for patch -p1 to a copy under build/rev4/src, as revision 3's. The flow
# synthesizes the copy's RTL, and the own checks simulate with the copy's testbench and cases.

REV4_WORK = build/rev4
REV4_SRC = $(REV4_WORK)/src
REV4_PATCHES = $(REV3_PATCHES) $(sort $(wildcard rev4/*.patch))
REV4_SIGNOFF = signoff run signoff/pdv_rev4.toml -j $(SIGNOFF_JOBS)

# the revision that the flow builds and the own checks simulate
BLOCK_SRC = $(REV4_SRC)

.PHONY: rev4-source rev4-test block-source

rev4-source:
	$(call revision_source,rev4,$(REV4_WORK),$(REV4_PATCHES))

block-source: rev4-source

# landing checks of revision 4: lock, sources, bench, coverage and mutants on the patched copy
rev4-test: rev4-source
	$(REV4_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev4-test

# Revision 4's latency streams (run trailer_latency) on the RTL of each revision, with revision 4's
# testbench. Revisions 1 and 2 miss the 96-cycle rule behind runs of trailers, and revision 3 when
# its result queue is full of field records behind a tile record. The target fails while any
# revision misses, and prints each tile record's latency.
TRAILER_WORK = $(REV4_WORK)/trailer_latency
TRAILER_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module pdv_tb -o pdv_tb \
	sim/ICGx2_ASAP7_75t_L.v sim/fakeregfile_64x64.v sim/fakeram7_64x256.v

.PHONY: trailer-latency

trailer-latency: rev4-source rev3-source eco1-source
	rm -rf $(TRAILER_WORK)
	mkdir -p $(TRAILER_WORK)
	$(TRAILER_BUILD) --Mdir $(TRAILER_WORK)/revision1 rtl/*.v $(REV4_SRC)/tb/pdv_tb.sv > $(TRAILER_WORK)/revision1.log
	$(TRAILER_BUILD) --Mdir $(TRAILER_WORK)/revision2 $(ECO1_SRC)/rtl/*.v $(REV4_SRC)/tb/pdv_tb.sv > $(TRAILER_WORK)/revision2.log
	$(TRAILER_BUILD) --Mdir $(TRAILER_WORK)/revision3 $(REV3_SRC)/rtl/*.v $(REV4_SRC)/tb/pdv_tb.sv > $(TRAILER_WORK)/revision3.log
	$(TRAILER_BUILD) --Mdir $(TRAILER_WORK)/revision4 $(REV4_SRC)/rtl/*.v $(REV4_SRC)/tb/pdv_tb.sv > $(TRAILER_WORK)/revision4.log
	status=0; \
	for revision in revision1 revision2 revision3 revision4; do \
		$(TRAILER_WORK)/$$revision/pdv_tb +test=trailer_latency +period_ns=1 > $(TRAILER_WORK)/$$revision.run 2>&1; \
		grep "record .* cycles after the beat\|BENCH" $(TRAILER_WORK)/$$revision.run | sed "s/^/$$revision: /"; \
		grep -qx "BENCH PASS" $(TRAILER_WORK)/$$revision.run || status=1; \
	done; \
	exit $$status

# The fault of the reference path's word write, write_word = last_valid | beat[0] in place of
# last_valid & beat[0] (pdv_ref_path.v, line 81), passes revision 1's bench. With it a tile end is
# taken once its reference tile's last beat but one has passed, and the compare pass then reads the
# buffer while that word is still written. Run compare of revision 4's bench holds that last beat back
# and checks that no tile record leaves before its reference tile is complete. The target applies the
# fault to a copy of revision 4's RTL and fails unless run compare fails on that check.
REF_FAULT_WORK = $(REV4_WORK)/ref_path_fault
REF_FAULT_LINE = 81
REF_FAULT_OLD = wire write_word = last_valid & beat\[0\];
REF_FAULT_NEW = wire write_word = last_valid | beat[0];

.PHONY: ref-path-fault

ref-path-fault: rev4-source
	rm -rf $(REF_FAULT_WORK)
	mkdir -p $(REF_FAULT_WORK)/rtl
	cp $(REV4_SRC)/rtl/*.v $(REF_FAULT_WORK)/rtl/
	sed -i '$(REF_FAULT_LINE)s/^\( *\)$(REF_FAULT_OLD)$$/\1$(REF_FAULT_NEW)/' $(REF_FAULT_WORK)/rtl/pdv_ref_path.v
	grep -n -F '$(REF_FAULT_NEW)' $(REF_FAULT_WORK)/rtl/pdv_ref_path.v | grep -q '^$(REF_FAULT_LINE):' || \
		{ echo "ref-path-fault: line $(REF_FAULT_LINE) of pdv_ref_path.v does not hold the word write"; exit 1; }
	$(TRAILER_BUILD) --Mdir $(REF_FAULT_WORK)/obj $(REF_FAULT_WORK)/rtl/*.v $(REV4_SRC)/tb/pdv_tb.sv > $(REF_FAULT_WORK)/build.log
	$(REF_FAULT_WORK)/obj/pdv_tb +test=compare +period_ns=1 > $(REF_FAULT_WORK)/compare.run 2>&1 || true
	grep "^BENCH" $(REF_FAULT_WORK)/compare.run
	grep -q "^BENCH FAIL tile record 0 out with .* before its reference tile was complete" $(REF_FAULT_WORK)/compare.run
	! grep -q -x "BENCH PASS" $(REF_FAULT_WORK)/compare.run
