# link-mode-changed stepping: release 1.1's sources with the patches of eco/linkflag, in each revision

LINKFLAG_PATCHES = $(sort $(wildcard eco/linkflag/*.patch))
LINKFLAG_BUILD ?= build/msel-linkflag
RATE_LINKFLAG_BUILD ?= build/msel-rate-linkflag

# $(call patched_copy,FOLDER,PATCHES,ADDED): sources in FOLDER/src, design description in FOLDER/design.json
define patched_copy
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r rtl tb design.json $(1)/src/
	for patch in $(2); do \
		echo "== $$patch"; patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/src < $$patch || exit 1; \
	done
	$(if $(3),cp $(3) $(1)/src/rtl/)
	$(PYTHON) flow/rate_design.py --sources $(1)/src --add $(addprefix rtl/,$(notdir $(3))) --out $(1)/design.json
endef

.PHONY: linkflag-src rate-linkflag-src

linkflag-src:
	$(call patched_copy,$(LINKFLAG_BUILD),$(LINKFLAG_PATCHES),)

rate-linkflag-src:
	$(call patched_copy,$(RATE_LINKFLAG_BUILD),$(RATE_PATCHES) $(LINKFLAG_PATCHES),$(RATE_ADDED))

# routing of the changed nets
include flow/linkflag_route.mk
