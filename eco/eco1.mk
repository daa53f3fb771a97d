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

.PHONY: eco1-source eco1-test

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
