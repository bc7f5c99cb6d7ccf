TOP := msel_top
LANES ?= 1
THREADS ?= 8
BUILD ?= build/msel
PLACE_DENSITY ?= 0.65

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PIN := taskset -c 0-$(shell expr $(THREADS) - 1)

comma := ,
space := $(subst ,, )

# kit views: the flow platform's where it has them, so that layout and sign-off read the same technology
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT)/sg13g2_sram/$(1)/$(2)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef))
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib))

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/func.sdc
SIGNOFF := signoff/msel.toml

export TOP LANES THREADS PLACE_DENSITY TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS PLATFORM_DIR
export RTL_FILES SDC

# revision settings of the power grid and the clock tree, empty for the base (flow/rate.mk sets the rate's)
PDN_EAST_VDD ?=
CTS_GAP_STACKS ?=
CLOCK_ROUTED_SLEW ?=
CLOCK_SLEW_TARGET ?=
FEEDS ?= signoff/msel.feeds.toml
# outline: empty for the first one, compact for the derivative's
OUTLINE ?=
PDN_PITCH ?=
CTS_STACK_BUDGET ?=
# folders of a configuration whose sources or start layout lie apart from its layout, as -D NAME=FOLDER
SIGNOFF_DEFS ?=
export PDN_EAST_VDD CTS_GAP_STACKS CLOCK_ROUTED_SLEW CLOCK_SLEW_TARGET OUTLINE PDN_PITCH CTS_STACK_BUDGET
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(BUILD)
SYNTH_NETLIST := $(BUILD)/synth/synth.v
export NETLIST := $(CURDIR)/$(SYNTH_NETLIST)

include tools/tools.mk

.PHONY: all synth floorplan macros pins pdn place equiv early check-floorplan ci FORCE
all: place

# a stage reruns when the hash of its inputs changes, not their dates
# $(call inputs,stage,files,words)
define inputs
$(BUILD)/$(1).hash: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(@D)/logs
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/common.tcl flow/corners.tcl tools/layout.tcl
VIEWS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB) $(MACRO_SLOW_LIBS)
$(eval $(call inputs,synth,tools/synth.tcl $(RTL_FILES) $(SDC),LANES=$(LANES) $(SYNTH_DONT_USE) $(VIEWS)))
$(eval $(call inputs,floorplan,$(SYNTH_NETLIST) flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SDC),$(VIEWS) OUTLINE=$(OUTLINE)))
$(eval $(call inputs,macros,$(BUILD)/1_floorplan.odb flow/macros.tcl flow/check_macros.tcl $(FLOW_COMMON),OUTLINE=$(OUTLINE)))
$(eval $(call inputs,pins,$(BUILD)/2_macros.odb flow/pins.tcl $(FLOW_COMMON),OUTLINE=$(OUTLINE)))
$(eval $(call inputs,pdn,$(BUILD)/3_pins.odb flow/pdn.tcl $(FLOW_COMMON),PDN_EAST_VDD=$(PDN_EAST_VDD) PDN_PITCH=$(PDN_PITCH)))
$(eval $(call inputs,place,$(BUILD)/4_pdn.odb flow/place.tcl flow/spares.tcl flow/stepping.tcl flow/bank_regions.tcl $(FLOW_COMMON) $(SDC),PLACE_DENSITY=$(PLACE_DENSITY)))

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SDC_HELPER_DIR=/opt/signoff DONT_USE="$(SYNTH_DONT_USE)" \
		$(PIN) $(SYNTH) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	$(PYTHON) flow/floorplan.py --netlist $@ --lef $(SC_LEF) $(MACRO_LEFS) --json $(BUILD)/synth/cells.json

# layout stages, each saved as a database and a DEF
define layout
	$(PIN) $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.hash
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) --tcl $(BUILD)/outline.tcl --json $(BUILD)/outline.json
	$(call layout,floorplan)

macros: $(BUILD)/2_macros.odb
$(BUILD)/2_macros.odb: $(BUILD)/macros.hash
	$(call layout,macros)

pins: $(BUILD)/3_pins.odb
$(BUILD)/3_pins.odb: $(BUILD)/pins.hash
	$(call layout,pins)

pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(BUILD)/pdn.hash
	$(call layout,pdn)

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/place.hash
	$(call layout,place)

# checks of the placed design
equiv: $(BUILD)/5_place.odb
	$(equiv_recipe)

early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/5_place.def --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/5_place.odb
	openroad -python -exit -no_splash flow/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--def $(BUILD)/5_place.def > $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -v INFO $(BUILD)/logs/check_floorplan.log | tail -40; exit 1; }
	grep -v INFO $(BUILD)/logs/check_floorplan.log | tail -4

# CI: sources against the specification's limits, unit tests, then the flow to a placed and checked layout
# unit tests of the RTL; each must exist and pass
UNIT_TESTS := cov lane smoke

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(PYTHON) tests/model_selftest.py
	tools/fourstate.sh $(RTL_FILES)
	for unit in $(UNIT_TESTS); do \
		echo "== tests/$$unit"; BUILD=$(CURDIR)/$(BUILD)/tests/$$unit bash tests/$$unit/run.sh || exit 1; \
	done
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) ci-rate
	$(MAKE) ci-linkflag
	$(MAKE) ci-compact

# rate revision: its sources and bench, the decision unit test, the four-state simulation and the proof against
# the base RTL with its planted leak
.PHONY: ci-rate
ci-rate: rate-src
	signoff run $(RATE_SIGNOFF) --only design,bench --out $(RATE_BUILD)/signoff-ci
	BUILD=$(CURDIR)/$(BUILD)/tests/decide_rate bash tests/decide_rate/run.sh
	tools/fourstate.sh $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(RATE_BUILD)/design.json'))['files']))")
	$(MAKE) rate-equiv
	$(MAKE) rate-equiv-leak

# stages after placement
-include flow/backend.mk

# hand-off views of a routed layout
-include flow/views.mk

# rate revision: patched copy of the sources, laid out in the base outline
-include flow/rate.mk

# power of each revision on each workload, from one build
-include flow/power.mk

# equivalence of the rate RTL with the base RTL
-include flow/proof.mk

# link-mode-changed stepping of both revisions, by metal only on release 1.1's layouts
-include flow/linkflag.mk

# IR feed points at the modem's TopMetal2 crossings; the committed list must match the layout
.PHONY: feeds
feeds: $(BUILD)/6_final.gds
	$(PYTHON) flow/feed_points.py --def $(BUILD)/6_final.def --out $(BUILD)/feeds.toml
	@cmp -s $(BUILD)/feeds.toml $(FEEDS) || { echo "feed points differ from $(FEEDS): commit $(BUILD)/feeds.toml there"; exit 1; }
signoff-command: feeds

# Timing ECO on the routed layout against sign-off's own parasitics of it. The timing checks alone are run on
# the routed layout first (signoff-base, a few minutes), since they write the parasitics; their verdict there is
# only read by the ECO, which repairs, routes the touched nets again and writes a layout of its own in
# $(BUILD)/eco. make signoff then judges that layout with every check.
ECO := $(BUILD)/eco
BASE_SPEF := $(BUILD)/signoff-base/parasitics
.PHONY: eco signoff-base
signoff-base: $(BASE_SPEF)/slow_1p08V_125C.spef
$(BASE_SPEF)/slow_1p08V_125C.spef: $(BUILD)/6_final.gds
	$(PIN) signoff run $(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_DEFS) --only parasitics,slack --out $(BUILD)/signoff-base \
		> $(BUILD)/logs/signoff-base.log 2>&1 || true
	grep -E '^(fail|SIGNOFF)' $(BUILD)/logs/signoff-base.log || { tail -20 $(BUILD)/logs/signoff-base.log; exit 1; }
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do test -s $(BASE_SPEF)/$$corner.spef || exit 1; done

# The ECO times sign-off's two modes at its three corners and prints the worst slack of each before and after.
eco: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(BUILD)/6_final.gds $(BASE_SPEF)/slow_1p08V_125C.spef flow/eco.tcl flow/stepping.tcl $(FLOW_COMMON) $(SDC) $(SHIFT_SDC)
	@mkdir -p $(ECO)/logs
	ln -sfn ../synth $(ECO)/synth
	cp $(BUILD)/scan_chains.json $(ECO)/scan_chains.json
	RESULTS_DIR=$(CURDIR)/$(ECO) ECO_FROM=$(CURDIR)/$(BUILD) ECO_SPEF_DIR=$(CURDIR)/$(BASE_SPEF) \
		$(PIN) $(LAYOUT) flow/eco.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -20 $(ECO)/logs/eco.log; exit 1; }
	grep "^eco:" $(ECO)/logs/eco.log
	$(GDS_MERGE) flow/gds.py --def $(ECO)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--gds $(SC_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(TOP) --out $@ \
		--png $(ECO)/layout.png --layers $(PLATFORM_DIR)/sg13g2.lyp > $(ECO)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO)/logs/gds.log; exit 1; }

# layout picture for the README: the ECO layout's macros and its cells coloured by unit
.PHONY: picture
picture: $(ECO)/6_final.gds flow/unit_picture.py
	$(GDS_MERGE) flow/unit_picture.py --def $(ECO)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--out doc/figures/msel_layout.png

# The whole sign-off from a clean checkout, both revisions in one call. The base comes first: layout, ECO, the
# hand-off views (sign-off compares their pin order), then the sign-off command and the own checks on the ECO
# layout. The rate revision follows (flow/rate.mk), laid out from the base's ECO layout, and is judged even
# where the base fails. The link-mode-changed stepping of each revision follows by metal only on those two ECO
# layouts (flow/linkflag.mk), then the proofs of the changed RTL with their planted faults. make judge runs the
# base's checks on $(BUILD) as it stands, make rate-judge the rate revision's.
.PHONY: signoff signoff-first signoff-msel
signoff-first: signoff-msel check-base-layout rate-signoff rate-equiv linkflag-signoff rate-linkflag-signoff \
	linkflag-equiv linkflag-equiv-leak linkflag-masked-equiv linkflag-masked-equiv-fault linkflag-masked-equiv-id-fault

# make signoff builds the first outline's layouts and the compact derivative's as two streams side by side, each on
# cores of its own, and runs each configuration's sign-off and own checks once its layout is there, in two lanes
# on all cores (flow/signoff_streams.sh). It fails if any step fails. RELEASE=1 judges every configuration with the
# release bars (flow/backend.mk, signoff-command). signoff-first and signoff-compact run each part on its own.
FIRST_CPUS ?= 0-7
COMPACT_CPUS ?= 8-14
signoff:
	FIRST_CPUS=$(FIRST_CPUS) COMPACT_CPUS=$(COMPACT_CPUS) bash flow/signoff_streams.sh

# The base revision's first stepping is in silicon, so every rebuild of its layout must give release 1.1's.
BASE_DIGESTS := doc/base_layout.sha256
.PHONY: check-base-layout
check-base-layout: $(ECO)/6_final.gds
	@def=$$(sha256sum < $(ECO)/6_final.def | cut -d' ' -f1); \
	gds=$$($(PYTHON) flow/gds_compare.py --digest $(ECO)/6_final.gds | cut -d' ' -f1); \
	test -n "$$gds" || { echo "base layout: FAIL, no digest of $(ECO)/6_final.gds"; exit 1; }; \
	grep -q "^$$def  6_final.def$$" $(BASE_DIGESTS) && grep -q "^$$gds  6_final.gds$$" $(BASE_DIGESTS) \
		|| { echo "base layout: FAIL, DEF $$def or GDS $$gds is not in $(BASE_DIGESTS)"; exit 1; }; \
	echo "base layout: DEF and GDS (dates aside) equal to release 1.1's, $(BASE_DIGESTS)"

signoff-msel: $(ECO)/6_final.gds
	@status=0; $(MAKE) views || status=1; \
		$(MAKE) -k BUILD=$(ECO) -o $(ECO)/6_final.gds RECORD=$(RECORD) judge check-clock-fault || status=1; exit $$status

FORCE:

# proofs of the link-mode-changed stepping against the rate revision and release 1.1
-include flow/linkflag_proof.mk
-include flow/compact.mk
