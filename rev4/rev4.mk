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
