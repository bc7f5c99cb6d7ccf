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

# layout of each revision in its own folder, the rate revision in the base revision's outline, pins and macro places
COMPACT_SIGNOFF := signoff/msel-compact.toml
COMPACT_RATE_SIGNOFF := signoff/msel-compact-rate.toml
COMPACT_SETTINGS := OUTLINE=compact PDN_PITCH=60.48 CLOCK_ROUTED_SLEW=0.125 CLOCK_SLEW_TARGET=0.140
COMPACT_UTILIZATION := --target 0.63 --band 0.55 0.66
COMPACT_RATE_UTILIZATION := --target 0.66 --band 0.55 0.68
COMPACT_RATE_FROM ?= $(COMPACT_BUILD)/eco

compact_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")
COMPACT_MAKE = test -n "$(call compact_rtl,$(COMPACT_BUILD))" && $(MAKE) BUILD=$(COMPACT_BUILD) \
	RTL_FILES="$(call compact_rtl,$(COMPACT_BUILD))" SIGNOFF=$(COMPACT_SIGNOFF) FEEDS=signoff/msel-compact.feeds.toml \
	SIGNOFF_DEFS="-D src=$(COMPACT_BUILD)" \
	UTILIZATION_ARGS="$(COMPACT_UTILIZATION)" PICTURE=$(COMPACT_BUILD)/layout.png RECORD=$(RECORD) $(COMPACT_SETTINGS)
COMPACT_RATE_MAKE = test -n "$(call compact_rtl,$(COMPACT_RATE_BUILD))" && $(MAKE) BUILD=$(COMPACT_RATE_BUILD) \
	RTL_FILES="$(call compact_rtl,$(COMPACT_RATE_BUILD))" SIGNOFF=$(COMPACT_RATE_SIGNOFF) \
	FEEDS=signoff/msel-compact-rate.feeds.toml UTILIZATION_ARGS="$(COMPACT_RATE_UTILIZATION)" \
	SIGNOFF_DEFS="-D src=$(COMPACT_RATE_BUILD) -D base=$(COMPACT_RATE_FROM)" \
	FROZEN_DEF=$(COMPACT_RATE_FROM)/6_final.def PICTURE=$(COMPACT_RATE_BUILD)/layout.png RECORD=$(RECORD) \
	$(COMPACT_SETTINGS) -o $(COMPACT_RATE_BUILD)/3_pins.odb

.PHONY: compact-place compact-layout compact-eco compact-judge compact-signoff
.PHONY: compact-rate-place compact-rate-layout compact-rate-eco compact-rate-judge compact-rate-signoff

compact-place: compact-src
	$(COMPACT_MAKE) place

compact-layout: compact-src
	$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.gds

compact-eco: compact-src
	$(COMPACT_MAKE) eco

# the floorplan check of the routed layout, with the derivative's own macro rows and utilization band
.PHONY: check-compact-floorplan
check-compact-floorplan: $(BUILD)/6_final.gds
	@openroad -python -exit -no_splash flow/check_floorplan.py --outline compact --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--def $(BUILD)/6_final.def > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
		grep -v INFO $(BUILD)/logs/check_floorplan.log | tail -12; exit $$status

compact-judge: compact-src
	$(COMPACT_MAKE) -k BUILD=$(COMPACT_BUILD)/eco -o $(COMPACT_BUILD)/eco/6_final.gds judge check-jumpers check-compact-floorplan

compact-signoff: compact-eco
	@status=0; $(COMPACT_MAKE) views || status=1; $(MAKE) compact-judge || status=1; exit $$status

compact-rate-place: compact-rate-src
	$(COMPACT_RATE_MAKE) place

compact-rate-layout: compact-rate-src
	$(COMPACT_RATE_MAKE) $(COMPACT_RATE_BUILD)/6_final.gds

compact-rate-eco: compact-rate-src
	$(COMPACT_RATE_MAKE) eco

compact-rate-judge: compact-rate-src
	$(COMPACT_RATE_MAKE) -k BUILD=$(COMPACT_RATE_BUILD)/eco -o $(COMPACT_RATE_BUILD)/eco/6_final.gds judge check-macro-placement check-jumpers check-compact-floorplan

compact-rate-signoff: compact-rate-eco
	@status=0; $(COMPACT_RATE_MAKE) views || status=1; $(MAKE) compact-rate-judge || status=1; exit $$status

# the derivative's stream of make signoff: both layouts with their sign-off and own checks, then the proofs
.PHONY: signoff-compact
signoff-compact: compact-signoff compact-rate-signoff check-jumpers-fault compact-stepping-trial compact-equiv compact-equiv-fault compact-rate-equiv \
	compact-rate-equiv-fault compact-rate-base-equiv compact-rate-base-equiv-fault

# layout picture of the base derivative's ECO layout for the README, its cells coloured by unit
.PHONY: compact-picture
compact-picture:
	$(GDS_MERGE) flow/unit_picture.py --def $(COMPACT_BUILD)/eco/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--out doc/figures/msel_compact_layout.png

# power of each derivative revision on each workload, as make power-split does for the first outline
COMPACT_POWER_OUT ?= $(COMPACT_BUILD)/power-split
.PHONY: compact-power-split
compact-power-split:
	@test -s $(COMPACT_BUILD)/eco/6_final.def || { echo "compact-power-split: no base layout in $(COMPACT_BUILD)/eco"; exit 1; }
	@test -s $(COMPACT_RATE_BUILD)/eco/6_final.def || { echo "compact-power-split: no rate layout in $(COMPACT_RATE_BUILD)/eco"; exit 1; }
	@mkdir -p $(COMPACT_POWER_OUT)
	printf 'include = ["$(COMPACT_RATE_SIGNOFF)"]\n\n[power]\nto_ns = "rate_start_ns"\n' > $(COMPACT_POWER_OUT)/rate_base_part.toml
	printf 'include = ["$(COMPACT_RATE_SIGNOFF)"]\n\n[power]\nfrom_ns = "rate_start_ns"\n' > $(COMPACT_POWER_OUT)/rate_rate_part.toml
	$(POWER_RUN) $(COMPACT_SIGNOFF) -D build=$(COMPACT_BUILD)/eco -D src=$(COMPACT_BUILD) --out $(COMPACT_POWER_OUT)/base \
		> $(COMPACT_POWER_OUT)/base.log 2>&1 || true
	for part in base rate; do \
		$(POWER_RUN) $(COMPACT_POWER_OUT)/rate_$${part}_part.toml -D build=$(COMPACT_RATE_BUILD)/eco -D src=$(COMPACT_RATE_BUILD) \
			-D base=$(COMPACT_RATE_FROM) --out $(COMPACT_POWER_OUT)/rate_$${part}_part > $(COMPACT_POWER_OUT)/rate_$${part}_part.log 2>&1 || true; \
	done
	$(PYTHON) flow/power_table.py --build $(COMPACT_BUILD) \
		"base revision, base workload=$(COMPACT_POWER_OUT)/base" \
		"rate revision, base workload=$(COMPACT_POWER_OUT)/rate_base_part" \
		"rate revision, rate workload=$(COMPACT_POWER_OUT)/rate_rate_part" > $(COMPACT_POWER_OUT)/power.txt
	cat $(COMPACT_POWER_OUT)/power.txt

# proofs of the derivative's RTL
-include flow/compact_proof.mk

# the stepping field's pairs and jumpers: the check after routing, its failing copy and the trial change
-include flow/compact_stepping.mk
