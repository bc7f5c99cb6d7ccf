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

# The changed RTL is synthesized as the base is, and its difference from the start layout is built from that
# layout's free spare cells: flow/linkflag_eco.py writes the edits, flow/linkflag_edit.tcl applies them, and
# flow/linkflag_wires.py takes out the wires that no longer serve.
# $(call linkflag_patch,FOLDER,START)
define linkflag_patch
$(1)/6_0_patched.def: $(1)/synth/synth.v $(2)/6_final.def flow/linkflag_eco.py flow/linkflag_edit.tcl \
		flow/linkflag_wires.py $(FLOW_COMMON)
	@mkdir -p $(1)/logs
	$(PYTHON) flow/linkflag_eco.py --layout $(2)/6_final.v --def $(2)/6_final.def --changed $(1)/synth/synth.v \
		--liberty $(SLOW_LIB) --avoid $(1)/unreachable.txt --out $(1) > $(1)/logs/linkflag_eco.log 2>&1 || { tail -20 $(1)/logs/linkflag_eco.log; exit 1; }
	grep '^eco:' $(1)/logs/linkflag_eco.log
	RESULTS_DIR=$(CURDIR)/$(1) LINKFLAG_START=$(CURDIR)/$(2) $(PIN) $(LAYOUT) flow/linkflag_edit.tcl \
		> $(1)/logs/linkflag_edit.log 2>&1 || { tail -20 $(1)/logs/linkflag_edit.log; exit 1; }
	grep '^linkflag:' $(1)/logs/linkflag_edit.log
	$(PYTHON) flow/linkflag_wires.py trim --start $(2)/6_final.def --edited $(1)/6_0_edited.def \
		--nets $(1)/changed_nets.txt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --out $$@ \
		--pins $(1)/route_pins.txt --stubs $(1)/stubs.txt > $(1)/logs/linkflag_trim.log 2>&1 \
		|| { tail -20 $(1)/logs/linkflag_trim.log; exit 1; }
	tail -1 $(1)/logs/linkflag_trim.log

$(1)/changed_nets.txt: $(1)/6_0_patched.def
endef

# synthesis of a patched copy, in its own folder
linkflag_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")

.PHONY: linkflag-synth rate-linkflag-synth linkflag-layout rate-linkflag-layout
linkflag-synth: linkflag-src
	$(MAKE) BUILD=$(LINKFLAG_BUILD) RTL_FILES="$(call linkflag_rtl,$(LINKFLAG_BUILD))" $(LINKFLAG_BUILD)/synth/synth.v

rate-linkflag-synth: rate-linkflag-src
	$(MAKE) BUILD=$(RATE_LINKFLAG_BUILD) RTL_FILES="$(call linkflag_rtl,$(RATE_LINKFLAG_BUILD))" \
		$(RATE_LINKFLAG_BUILD)/synth/synth.v

# A spare whose pin the router cannot reach without moving held wires, or whose wiring is not clean on any set of
# layers, is left out, and the patch is made again on the next nearest spares, up to four times.
define linkflag_attempts
	rm -f $(1)/unreachable.txt $(1)/6_final_drc.rpt $(1)/logs/linkflag_final.log
	for attempt in 1 2 3 4; do \
		$(MAKE) -o $(1)/synth/synth.v $(2) && exit 0; \
		grep -o 'No access point for [^/ ]*' $(1)/logs/linkflag_route.log | cut -d' ' -f5 >> $(1)/unreachable.txt; \
		if test -s $(1)/6_final_drc.rpt || grep -q 'route is not clean' $(1)/logs/linkflag_final.log 2>/dev/null; then \
			$(PYTHON) flow/linkflag_avoid.py --edits $(1)/eco_edits.txt --drc $(1)/6_final_drc.rpt \
				--log $(1)/logs/linkflag_final.log >> $(1)/unreachable.txt || exit 1; \
		fi; \
		test -s $(1)/unreachable.txt || exit 1; \
		rm -f $(1)/6_0_patched.def $(1)/6_final_drc.rpt; \
	done; exit 1
endef

linkflag-layout: linkflag-synth
	$(call linkflag_attempts,$(LINKFLAG_BUILD),linkflag-route)

rate-linkflag-layout: rate-linkflag-synth
	$(call linkflag_attempts,$(RATE_LINKFLAG_BUILD),rate-linkflag-route)

# routing of the changed nets
include flow/linkflag_route.mk

$(eval $(call linkflag_patch,$(LINKFLAG_BUILD),$(LINKFLAG_START)))
$(eval $(call linkflag_patch,$(RATE_LINKFLAG_BUILD),$(RATE_LINKFLAG_START)))

# sign-off of each stepping: the hand-off views, then the sign-off command and the own checks, as for release 1.1's
# layouts; the spare list holds the change's spares as used
LINKFLAG_SIGNOFF := signoff/msel-linkflag.toml
RATE_LINKFLAG_SIGNOFF := signoff/msel-rate-linkflag.toml

# $(call linkflag_make,FOLDER,CONFIGURATION)
linkflag_make = $(MAKE) BUILD=$(1) VIEWS_FROM=$(1) RTL_FILES="$(call linkflag_rtl,$(1))" SIGNOFF=$(2) \
	SPARE_USED=$(1)/eco_record.json PICTURE=$(1)/layout.png RECORD=$(RECORD) -o $(1)/6_final.gds -o $(1)/synth/synth.v

.PHONY: linkflag-judge rate-linkflag-judge linkflag-signoff rate-linkflag-signoff
linkflag-judge:
	cp $(LINKFLAG_START)/scan_chains.json $(LINKFLAG_BUILD)/
	$(call linkflag_make,$(LINKFLAG_BUILD),$(LINKFLAG_SIGNOFF)) -k judge

rate-linkflag-judge:
	cp $(RATE_LINKFLAG_START)/scan_chains.json $(RATE_LINKFLAG_BUILD)/
	$(call linkflag_make,$(RATE_LINKFLAG_BUILD),$(RATE_LINKFLAG_SIGNOFF)) UTILIZATION_ARGS="$(RATE_UTILIZATION)" \
		$(RATE_SETTINGS) -k judge

linkflag-signoff: linkflag-layout
	@status=0; $(call linkflag_make,$(LINKFLAG_BUILD),$(LINKFLAG_SIGNOFF)) views || status=1; \
		$(MAKE) linkflag-judge || status=1; exit $$status

rate-linkflag-signoff: rate-linkflag-layout
	@status=0; $(call linkflag_make,$(RATE_LINKFLAG_BUILD),$(RATE_LINKFLAG_SIGNOFF)) views || status=1; \
		$(MAKE) rate-linkflag-judge || status=1; exit $$status

# CI: the changed sources of both revisions, their benches, the four-state simulation and the two proofs
.PHONY: ci-linkflag
ci-linkflag: linkflag-src rate-linkflag-src
	signoff run $(LINKFLAG_SIGNOFF) -D src=$(LINKFLAG_BUILD) --only design,bench --out $(LINKFLAG_BUILD)/signoff-ci
	signoff run $(RATE_LINKFLAG_SIGNOFF) -D src=$(RATE_LINKFLAG_BUILD) --only design,bench --out $(RATE_LINKFLAG_BUILD)/signoff-ci
	for folder in $(LINKFLAG_BUILD) $(RATE_LINKFLAG_BUILD); do \
		tools/fourstate.sh $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$$folder/design.json'))['files']))") \
			|| exit 1; \
	done
	$(MAKE) linkflag-equiv linkflag-masked-equiv

# pictures of the change in each revision for the README
.PHONY: linkflag-picture
linkflag-picture:
	for pair in $(LINKFLAG_BUILD):$(LINKFLAG_START) $(RATE_LINKFLAG_BUILD):$(RATE_LINKFLAG_START); do \
		folder=$${pair%%:*}; start=$${pair##*:}; \
		$(GDS_MERGE) flow/patch_picture.py --def $$folder/6_final.def --start $$start/6_final.def \
			--lef $(TECH_LEF) $(SC_LEF) --record $$folder/eco_record.json --nets $$folder/changed_nets.txt \
			--out doc/figures/$$(basename $$folder)_patch.png || exit 1; \
	done
