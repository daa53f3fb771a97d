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

# The copy is made in a folder of its own and takes the place of the old one only when their
# content differs. Unchanged files keep their dates, and a make running beside this one (make ci)
# never reads a copy half written.
# Revision 2's testbench reads its cases from build/eco1/src, so the copy's testbench is pointed
# at the copy's own cases.
rev3-source:
	mkdir -p $(REV3_WORK)
	set -e; staged=$$(mktemp -d $(REV3_WORK)/staged.XXXXXX); trap 'rm -rf $$staged' EXIT; \
	chmod 755 $$staged; \
	mkdir -p $$staged/tests; \
	cp -r rtl tb model design.json $$staged/; \
	cp -r tests/cases tests/gen_cases.py $$staged/tests/; \
	for patch in $(REV3_PATCHES); do \
		patch -d $$staged -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done; \
	sed -i -e 's#"rtl/#"$(REV3_SRC)/rtl/#' -e 's#"tb/#"$(REV3_SRC)/tb/#' \
		-e 's#"tests/cases"#"$(REV3_SRC)/tests/cases"#' -e 's#"model/#"$(REV3_SRC)/model/#' $$staged/design.json; \
	if grep -n '"\(rtl\|tb\|model\)/\|"tests/cases"' $$staged/design.json; then exit 1; fi; \
	sed -i 's#^\( *localparam string CASE_DIR = \)"[^"]*";#\1"$(REV3_SRC)/tests/cases/";#' $$staged/tb/pdv_tb.sv; \
	grep -q '^ *localparam string CASE_DIR = "$(REV3_SRC)/tests/cases/";' $$staged/tb/pdv_tb.sv; \
	if diff -r -q $$staged $(REV3_SRC) > /dev/null 2>&1; then \
		echo "rev3-source: $(REV3_SRC) unchanged"; \
	else \
		rm -rf $(REV3_SRC); mv $$staged $(REV3_SRC); echo "rev3-source: $(REV3_SRC) written"; \
	fi

# landing checks of revision 3: lock, sources, bench, coverage and mutants on the patched copy
rev3-test: rev3-source
	$(REV3_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev3-test
