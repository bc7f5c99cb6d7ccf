# block msel: scan stitching, clock tree, routing, GDS and the project's own layout checks

include tools/backend.mk

FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_fast_1p32V_m55C.lib))
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_typ_1p20V_25C.lib))
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(call view,gds,$(macro).gds))
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
SHIFT_SDC := constraints/shift.sdc
PICTURE ?= build/backend/layout.png
export FAST_LIB TYP_LIB MACRO_FAST_LIBS MACRO_TYP_LIBS SHIFT_SDC

BACKEND_VIEWS := $(FAST_LIB) $(TYP_LIB) $(MACRO_FAST_LIBS) $(MACRO_TYP_LIBS)
$(eval $(call inputs,stitch,$(BUILD)/5_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC)))
$(eval $(call inputs,cts,$(BUILD)/5_1_stitch.odb flow/cts.tcl $(FLOW_COMMON) $(SDC) $(SHIFT_SDC),$(BACKEND_VIEWS) CTS_GAP_STACKS=$(CTS_GAP_STACKS) CTS_STACK_BUDGET=$(CTS_STACK_BUDGET)))
$(eval $(call inputs,route,$(BUILD)/5_2_cts.odb flow/route.tcl flow/stepping.tcl $(FLOW_COMMON) $(SDC) $(SHIFT_SDC),CLOCK_ROUTED_SLEW=$(CLOCK_ROUTED_SLEW)))
$(eval $(call inputs,finish,$(BUILD)/5_3_route.odb flow/finish.tcl flow/gds.py $(FLOW_COMMON) $(SDC),$(SC_GDS) $(MACRO_GDS)))

.PHONY: stitch cts route finish gds check-clock check-tm2 check-util scan-sim judge

stitch: $(BUILD)/5_1_stitch.odb
$(BUILD)/5_1_stitch.odb: $(BUILD)/stitch.hash
	$(call layout,scan_stitch)
	grep '^scan:' $(BUILD)/logs/scan_stitch.log

cts: $(BUILD)/5_2_cts.odb
$(BUILD)/5_2_cts.odb: $(BUILD)/cts.hash
	$(call layout,cts)
	grep -A3 '^== ' $(BUILD)/5_2_cts_timing.rpt | head -40

route: $(BUILD)/5_3_route.odb
$(BUILD)/5_3_route.odb: $(BUILD)/route.hash
	$(call layout,route)
	grep -E '^Total|Tightest' $(BUILD)/logs/route.log | head -2
	grep -A3 '^== ' $(BUILD)/5_3_route_timing.rpt | head -40

# final database, netlist and GDS
finish gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/finish.hash
	@mkdir -p $(dir $(PICTURE))
	$(call layout,finish)
	$(GDS_MERGE) flow/gds.py --def $(BUILD)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--gds $(SC_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(TOP) --out $@ \
		--png $(PICTURE) --layers $(PLATFORM_DIR)/sg13g2.lyp > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	ln -sf 6_final.gds $(BUILD)/final.gds
	ln -sf 6_final.v $(BUILD)/final.v
	grep "^finish:" $(BUILD)/logs/finish.log
	tail -2 $(BUILD)/logs/gds.log

# The list of spare cells that a metal-only change searches. It is written only while every spare is still
# fixed, tied and open, and sign-off compares it with doc/spare_cells.csv.
.PHONY: spare-list
spare-list: $(BUILD)/6_final.gds
	rm -f $(BUILD)/spare_cells.csv
	openroad -python -exit -no_splash flow/spare_list.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--def $(BUILD)/6_final.def --out $(BUILD)/spare_cells.csv $(if $(SPARE_USED),--used $(SPARE_USED)) \
		> $(BUILD)/logs/spare_list.log 2>&1 \
		|| { grep -v INFO $(BUILD)/logs/spare_list.log | tail -20; exit 1; }
	grep '^spares:' $(BUILD)/logs/spare_list.log
signoff-command: spare-list

# Sign-off's parasitics of a routed layout at each corner, which the clock check and the hand-off views read. Sign-off
# scales the nominal extraction's capacitance per corner (1.12 at slow, 0.88 at fast), so nominal wires would show
# the slow corner too fast.
SPEF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
spef_dir = $(1)/signoff-spef/parasitics
%/signoff-spef/parasitics/slow_1p08V_125C.spef: %/6_final.def
	@mkdir -p $*/logs
	$(PIN) signoff run $(SIGNOFF) -D build=$* $(SIGNOFF_DEFS) --only parasitics --out $*/signoff-spef \
		> $*/logs/signoff-spef.log 2>&1 || { tail -20 $*/logs/signoff-spef.log; exit 1; }
	tail -1 $*/logs/signoff-spef.log
	for pair in $(SPEF_CORNERS); do test -s $*/signoff-spef/parasitics/$${pair#*:}.spef || exit 1; done

# own checks of the routed layout
# one session for each mode and corner, on that corner's parasitics
check-clock: $(call spef_dir,$(BUILD))/slow_1p08V_125C.spef
	@status=0; for mode in func shift; do for pair in $(SPEF_CORNERS); do \
		corner=$${pair%%:*}; log=$(BUILD)/logs/check_clock_$${mode}_$$corner.log; \
		CLOCK_MODE=$$mode CLOCK_SDC=constraints/$$mode.sdc CLOCK_CORNER=$$corner \
			CLOCK_SPEF=$(call spef_dir,$(BUILD))/$${pair#*:}.spef CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
			$(PIN) $(LAYOUT) flow/check_clock.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
		grep -E '^(clock|FAIL)' $$log; \
	done; done; exit $$status

# The clock check must fail on the slow corner's parasitics with every capacitance doubled, and without parasitics.
CLOCK_FAULT := $(BUILD)/clock-fault
.PHONY: check-clock-fault
check-clock-fault: $(call spef_dir,$(BUILD))/slow_1p08V_125C.spef
	rm -rf $(CLOCK_FAULT) && mkdir -p $(CLOCK_FAULT)
	awk '!done && /^\*C_UNIT / { $$2 = $$2 * 2; done = 1 } { print }' $< > $(CLOCK_FAULT)/doubled.spef
	! cmp -s $< $(CLOCK_FAULT)/doubled.spef || { echo "clock fault: nothing planted"; exit 1; }
	CLOCK_MODE=func CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow CLOCK_SPEF=$(CURDIR)/$(CLOCK_FAULT)/doubled.spef \
		CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) $(PIN) $(LAYOUT) flow/check_clock.tcl > $(CLOCK_FAULT)/doubled.log 2>&1; \
		status=$$?; grep -E '^(clock|FAIL)' $(CLOCK_FAULT)/doubled.log | head -8; \
		test $$status = 1 && grep -q '^FAIL clock func slow: slew ' $(CLOCK_FAULT)/doubled.log \
		|| { echo "clock fault: the check passed the doubled capacitance"; exit 1; }
	CLOCK_MODE=func CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=slow CLOCK_SPEF=$(CURDIR)/$(CLOCK_FAULT)/missing.spef \
		$(PIN) $(LAYOUT) flow/check_clock.tcl > $(CLOCK_FAULT)/missing.log 2>&1; \
		status=$$?; grep '^FAIL' $(CLOCK_FAULT)/missing.log; \
		test $$status = 1 && grep -q '^FAIL clock func slow: no parasitics' $(CLOCK_FAULT)/missing.log \
		|| { echo "clock fault: the check ran without parasitics"; exit 1; }
	@echo "clock fault: the check failed on doubled capacitance and on missing parasitics"

check-tm2: $(BUILD)/6_final.gds
	$(GDS_MERGE) flow/check_topmetal2.py $(BUILD)/6_final.gds

check-util: $(BUILD)/6_final.gds
	@openroad -python -exit -no_splash flow/check_utilization.py --def $(BUILD)/6_final.def \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(UTILIZATION_ARGS) > $(BUILD)/logs/check_utilization.log 2>&1; \
		status=$$?; grep -E '^(utilization|FAIL)' $(BUILD)/logs/check_utilization.log || tail -5 $(BUILD)/logs/check_utilization.log; exit $$status

scan-sim: $(BUILD)/6_final.gds
	BUILD=$(CURDIR)/$(BUILD) SCAN_SIM="$(SCAN_SIM)" tests/scan/flush $(BUILD)/6_final.v $(BUILD)/scan_chains.json

# current density of the supply grid from sign-off's IR analysis; make -o signoff-command check-current judges
# the sign-off that is already there
.PHONY: check-current
check-current: signoff-command
	@$(PYTHON) flow/check_current.py --lef $(TECH_LEF) --def $(BUILD)/6_final.def --ir $(BUILD)/signoff-full/ir \
		> $(BUILD)/logs/check_current.log 2>&1; status=$$?; cat $(BUILD)/logs/check_current.log; exit $$status

# The full sign-off takes tens of minutes. Its verdict is kept until the own checks have run, and make -k runs them all.
# RECORD=1 writes its figures to runs/signoff.csv for the check record. RELEASE=1 judges with the release bars, which
# compare the figures with that record; the sign-off refuses both in one run, so with both set the release run follows
# the recording one on the same layout, in $(BUILD)/signoff-release.
.PHONY: signoff-command
signoff-command: $(BUILD)/6_final.gds
	$(SIGNOFF_PIN) signoff run $(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_DEFS) $(if $(RECORD),--record,$(if $(RELEASE),--release)) \
		--out $(BUILD)/signoff-full > $(BUILD)/logs/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.status
	tail -20 $(BUILD)/logs/signoff.log
	$(if $(and $(RECORD),$(RELEASE)),$(SIGNOFF_PIN) signoff run $(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_DEFS) --release \
		--out $(BUILD)/signoff-release > $(BUILD)/logs/signoff-release.log 2>&1; echo $$? >> $(BUILD)/signoff.status)
	$(if $(and $(RECORD),$(RELEASE)),tail -3 $(BUILD)/logs/signoff-release.log)

judge: signoff-command check-clock check-tm2 check-util scan-sim check-current
	@test -s $(BUILD)/signoff.status && ! grep -qv '^0$$' $(BUILD)/signoff.status || { echo "sign-off failed, see $(BUILD)/signoff-full and signoff-release"; exit 1; }
