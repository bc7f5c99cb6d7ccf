# rate revision: a patched copy of the frozen sources, laid out in the base layout's outline, pins and macro places

RATE_BUILD ?= build/msel-rate
RATE_SOURCES := $(RATE_BUILD)/src
RATE_PATCHES = $(sort $(wildcard eco/rate/*.patch))
RATE_ADDED = $(sort $(wildcard eco/rate/*.sv))
RATE_SIGNOFF := signoff/msel-rate.toml
# The rate revision's logic needs a VDD strap more in the east strip, where the rails drained to the last strap
# alone (83% of a stack's limit), and stacks on the west gap strap where hold buffers crowd the rails at y 654
# to 662 um (81%), added after the tree so that placement and tree stay as without them. Its routed tree is held to 0.125 ns, so that the slow corner keeps 0.140 ns against the
# constraints' 0.15 ns.
RATE_SETTINGS := PDN_EAST_VDD=1 CTS_GAP_STACKS="653.94 661.50 949.78" CLOCK_ROUTED_SLEW=0.125 CLOCK_SLEW_TARGET=0.140 FEEDS=signoff/msel-rate.feeds.toml
# the rate revision's utilization target in the base outline, never above it
RATE_UTILIZATION := --target 0.54 --band 0.45 0.54
# The signed-off base layout that the rate floorplan copies. It is read as it stands and not remade from here,
# since make signoff builds it first and a base build may be running beside a rate one.
RATE_FROM ?= $(BUILD)/eco

rate_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(RATE_BUILD)/design.json'))['files']))")
RATE_MAKE = test -n "$(rate_rtl)" && $(MAKE) BUILD=$(RATE_BUILD) RTL_FILES="$(rate_rtl)" SIGNOFF=$(RATE_SIGNOFF) UTILIZATION_ARGS="$(RATE_UTILIZATION)" \
	FROZEN_DEF=$(RATE_FROM)/6_final.def PICTURE=$(RATE_BUILD)/layout.png RECORD=$(RECORD) $(RATE_SETTINGS) -o $(RATE_BUILD)/3_pins.odb

.PHONY: rate-src rate-layout rate-eco rate-judge rate-signoff check-macro-placement

# The patches apply in name order, and the new modules of eco/rate join the RTL. A missing eco/rate leaves an
# exact copy. The copy is made anew each time, and the stages compare contents.
rate-src:
	rm -rf $(RATE_SOURCES) && mkdir -p $(RATE_SOURCES)
	cp -r rtl tb design.json $(RATE_SOURCES)/
	for patch in $(RATE_PATCHES); do \
		echo "== $$patch"; patch -p1 --batch --forward --no-backup-if-mismatch -d $(RATE_SOURCES) < $$patch || exit 1; \
	done
	$(if $(RATE_ADDED),cp $(RATE_ADDED) $(RATE_SOURCES)/rtl/)
	$(PYTHON) flow/rate_design.py --sources $(RATE_SOURCES) --add $(addprefix rtl/,$(notdir $(RATE_ADDED))) \
		--out $(RATE_BUILD)/design.json

rate-layout: rate-src
	$(RATE_MAKE) $(RATE_BUILD)/6_final.gds

rate-eco: rate-src
	$(RATE_MAKE) eco

rate-judge: rate-src
	$(RATE_MAKE) -k BUILD=$(RATE_BUILD)/eco -o $(RATE_BUILD)/eco/6_final.gds judge check-macro-placement

rate-signoff: rate-eco
	@status=0; $(RATE_MAKE) views || status=1; $(MAKE) rate-judge || status=1; exit $$status

# Inside the rate build, the frozen floorplan stands in for the floorplan, macro and pin stages, and the
# power grid reads its database.
ifdef FROZEN_DEF
$(eval $(call inputs,frozen,$(SYNTH_NETLIST) $(FROZEN_DEF) flow/frozen_floorplan.py flow/frozen_floorplan.tcl flow/scan_swap.tcl flow/check_macros.tcl $(FLOW_COMMON) $(SDC),$(VIEWS)))

$(BUILD)/3_pins.def: $(BUILD)/frozen.hash
	$(PYTHON) flow/frozen_floorplan.py --def $(FROZEN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --tcl $(BUILD)/frozen.tcl
	$(call layout,frozen_floorplan)
	grep '^frozen:' $(BUILD)/logs/frozen_floorplan.log

$(BUILD)/pdn.hash: $(BUILD)/3_pins.def

check-macro-placement: $(BUILD)/6_final.gds
	$(PYTHON) flow/check_macro_placement.py --lef $(MACRO_LEFS) --reference $(FROZEN_DEF) --def $(BUILD)/6_final.def
endif
