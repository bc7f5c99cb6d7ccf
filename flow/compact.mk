# compact-outline derivative: both revisions at their link-mode flag stepping, with the stepping field behind
# metal-programmable constant cells, laid out in an outline of their own

COMPACT_BUILD ?= build/msel-compact
COMPACT_RATE_BUILD ?= build/msel-compact-rate
COMPACT_PATCHES = $(sort $(wildcard eco/compact/*.patch))
COMPACT_ADDED = $(sort $(wildcard eco/compact/*.sv))

.PHONY: compact-src compact-rate-src

compact-src:
	$(call patched_copy,$(COMPACT_BUILD),$(LINKFLAG_PATCHES) $(COMPACT_PATCHES),$(COMPACT_ADDED))

compact-rate-src:
	$(call patched_copy,$(COMPACT_RATE_BUILD),$(RATE_PATCHES) $(LINKFLAG_PATCHES) $(COMPACT_PATCHES),$(RATE_ADDED) $(COMPACT_ADDED))

# proofs of the derivative's RTL
-include flow/compact_proof.mk
