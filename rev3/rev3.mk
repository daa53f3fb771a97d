# Revision 3 of the block: revision 2 with the two RTL mends of revision 3 (the first-shot search
# kept across CTRL enable writes, and field trailers accepted while a tile end is outstanding, with
# records put back in stream order by the result queue).
#
# The locked sources (rtl/, tb/, model/, tests/cases/, design.json) stay as they are. Revision 3 is
# those sources with revision 2's patches (eco/*.patch) and then revision 3's (rev3/*.patch),
# applied for patch -p1 to a copy under build/rev3/src. The copy's design.json names the copy's
# files, since signoff runs every bench and tool from the project's root. The flow synthesizes
# the copy's RTL, and the own checks simulate with the copy's testbench and cases.

REV3_WORK = build/rev3
REV3_SRC = $(REV3_WORK)/src
REV3_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard rev3/*.patch))
REV3_SIGNOFF = signoff run signoff/pdv_rev3.toml -j $(SIGNOFF_JOBS)

.PHONY: rev3-source rev3-test

# A revision's copy ($(1), in the work folder $(2), made from the locked sources and the patches $(3)
# applied in order) is made in a folder of its own and takes the place of the old one only when
# their content differs. Unchanged files keep their dates, and a make running beside this one
# (make ci) never reads a copy half written. The testbench reads its cases from a folder named in it,
# which must be the copy's own.
define revision_source
mkdir -p $(2)
set -e; staged=$$(mktemp -d $(2)/staged.XXXXXX); trap 'rm -rf $$staged' EXIT; \
chmod 755 $$staged; \
mkdir -p $$staged/tests; \
cp -r rtl tb model design.json $$staged/; \
cp -r tests/cases tests/gen_cases.py $$staged/tests/; \
for patch in $(3); do \
	patch -d $$staged -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
done; \
sed -i -e 's#"rtl/#"$(2)/src/rtl/#' -e 's#"tb/#"$(2)/src/tb/#' \
	-e 's#"tests/cases"#"$(2)/src/tests/cases"#' -e 's#"model/#"$(2)/src/model/#' $$staged/design.json; \
if grep -n '"\(rtl\|tb\|model\)/\|"tests/cases"' $$staged/design.json; then exit 1; fi; \
grep -q '^ *localparam string CASE_DIR = "$(2)/src/tests/cases/";' $$staged/tb/pdv_tb.sv || \
	{ echo "$(1)-source: the testbench does not read the cases of $(2)/src"; exit 1; }; \
if diff -r -q $$staged $(2)/src > /dev/null 2>&1; then \
	echo "$(1)-source: $(2)/src unchanged"; \
else \
	rm -rf $(2)/src; mv $$staged $(2)/src; echo "$(1)-source: $(2)/src written"; \
fi
endef

rev3-source:
	$(call revision_source,rev3,$(REV3_WORK),$(REV3_PATCHES))

# landing checks of revision 3: lock, sources, bench, coverage and mutants on the patched copy
rev3-test: rev3-source
	$(REV3_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev3-test

# Result queues sized for the latency rule (rev3/attempts, patches over revision 3's RTL), each run
# on trailer_latency and synthesized to its starting utilization in the frozen outline. They are
# not part of the flow. The target fails while any misses the rule or the 47 +- 1.5% window.
ATTEMPT_WORK = build/attempts
ATTEMPTS = $(basename $(notdir $(wildcard rev3/attempts/*.patch)))

.PHONY: queue-attempts

queue-attempts: rev3-source
	rm -rf $(ATTEMPT_WORK)
	status=0; \
	for attempt in $(ATTEMPTS); do \
		work=$(ATTEMPT_WORK)/$$attempt; \
		mkdir -p $$work; \
		cp -r $(REV3_SRC)/rtl $$work/rtl; \
		patch -d $$work -p1 --batch --no-backup-if-mismatch < rev3/attempts/$$attempt.patch > $$work/patch.log || exit 1; \
		$(TRAILER_BUILD) --Mdir $$work/sim $$work/rtl/*.v $(REV3_SRC)/tb/pdv_tb.sv > $$work/sim.log || exit 1; \
		$$work/sim/pdv_tb +test=trailer_latency +period_ns=1 > $$work/trailer_latency.run 2>&1; \
		grep "BENCH" $$work/trailer_latency.run | sed "s/^/$$attempt: /"; \
		grep -q "^BENCH" $$work/trailer_latency.run || exit 1; \
		grep -qx "BENCH PASS" $$work/trailer_latency.run || status=1; \
		$(MAKE) -o rev3-source floorplan NUM_CORES=4 FLOW_WORK=$(CURDIR)/$$work/flow \
			VERILOG_FILES="$$(ls $(CURDIR)/$$work/rtl/*.v | sort | tr '\n' ' ')" > $$work/flow.log 2>&1 || exit 1; \
		line=$$(grep -m1 "starting utilization" $$work/flow.log) || exit 1; \
		echo "$$attempt: $$line"; \
		awk -v line="$$line" 'BEGIN { split(line, word, "utilization "); exit !(word[2] + 0 <= 0.485) }' || status=1; \
	done; \
	exit $$status
