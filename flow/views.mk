# hand-off views of the ECO layout, in $(VIEWS_FROM)/views; make views BUILD=build/msel-rate for the rate revision

VIEWS_FROM ?= $(BUILD)/eco
VIEWS_DIR := $(VIEWS_FROM)/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_TOLERANCE := 0.05
# each corner's SPEF is sign-off's parasitics of that corner (flow/backend.mk)
VIEWS_SPEF_DIR := $(call spef_dir,$(VIEWS_FROM))
VIEWS_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEWS_LIBS_typ := $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEWS_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIBS)

VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/msel_pins.csv \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/arrival_$(corner).txt \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-fault

views: $(VIEWS_FILES)
	@cmp -s $(VIEWS_DIR)/msel_pins.csv doc/msel_pins.csv \
		|| echo "note: the pin order differs from doc/msel_pins.csv, which sign-off compares with this build's"
	$(MAKE) --no-print-directory check-views

$(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.def $(VIEWS_FROM)/6_final.v:
	@echo "$@ is missing: views are made from the ECO layout (make eco, or VIEWS_FROM=FOLDER)"; exit 1

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FROM)/6_final.def
	@mkdir -p $(@D)
	test -s $(VIEWS_FROM)/6_final.gds
	ln -sf ../6_final.gds $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/msel_pins.csv: $(VIEWS_FROM)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py --def $< --out $@

# the models' constraints lack the driving cell, which write_timing_model would count into every arc
$(VIEWS_DIR)/model_func.sdc: $(SDC)
$(VIEWS_DIR)/model_shift.sdc: $(SHIFT_SDC)
$(VIEWS_DIR)/model_func.sdc $(VIEWS_DIR)/model_shift.sdc:
	@mkdir -p $(@D)/logs
	grep -v '^set_driving_cell' $< > $@

# One session a corner and mode, so that no corner's clock-to-output leaks into another's model. The func session
# delivers the corner's SPEF and measures the arrivals, and at slow writes the LEF; the shift session reads that SPEF.
# $(call views_session,mode,corner)
define views_session
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_FROM=$(CURDIR)/$(VIEWS_FROM) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) \
		VIEWS_SDC=$(VIEWS_DIR)/model_$(1).sdc VIEWS_SPEF=$(CURDIR)/$(VIEWS_SPEF_DIR)/$(patsubst $(2):%,%,$(filter $(2):%,$(SPEF_CORNERS))).spef \
		$(PIN) $(LAYOUT) flow/views.tcl \
		> $(VIEWS_DIR)/logs/views_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/views_$(1)_$(2).log; exit 1; }
	grep '^views:' $(VIEWS_DIR)/logs/views_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEWS_FROM)/6_final.odb $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef $(VIEWS_DIR)/model_func.sdc \
		flow/views.tcl $(FLOW_COMMON)
	$(call views_session,func,$*)

$(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/arrival_%.txt: $(VIEWS_DIR)/$(TOP)_func_%.lib
	test -s $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_func_slow.lib
	test -s $@

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_FROM)/6_final.odb $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/model_shift.sdc flow/views.tcl \
		$(FLOW_COMMON)
	$(call views_session,shift,$*)

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(SDC) $(VIEWS_DIR)/arrival_%.txt flow/views_sdc.py
	$(PYTHON) flow/views_sdc.py --sdc $(SDC) --corner $* --arrivals $(VIEWS_DIR)/arrival_$*.txt --out $@

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(SHIFT_SDC) $(VIEWS_DIR)/arrival_%.txt flow/views_sdc.py
	$(PYTHON) flow/views_sdc.py --sdc $(SHIFT_SDC) --corner $* --arrivals $(VIEWS_DIR)/arrival_$*.txt --out $@

# LEF pins against the DEF, and each model against the timer on the routed netlist and its SPEF in the same mode
CHECK_VIEWS = $(PYTHON) flow/check_views.py --top $(TOP) --def $(VIEWS_FROM)/6_final.def --netlist $(VIEWS_FROM)/6_final.v \
	--script flow/check_views.tcl --timer "$(PIN) sta" --tolerance $(VIEWS_TOLERANCE) \
	$(foreach mode,$(VIEWS_MODES),--mode $(mode) $(VIEWS_DIR)/model_$(mode).sdc)

check-views: $(VIEWS_FILES)
	$(CHECK_VIEWS) --dir $(VIEWS_DIR) $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_LIBS_$(corner)))

# a copy of a model with the first value of a pin's first arc of one type 0.1 ns longer
# $(call lengthen_arc,pin,timing type,model,copy)
lengthen_arc = awk -v name='pin("$(1)")' -v type='$(2)' 'index($$0, name) { pin = 1 } pin && index($$0, type) { arc = 1 } \
	arc && /values\(/ { match($$0, /"[-0-9.]+/); value = substr($$0, RSTART + 1, RLENGTH - 1); \
		$$0 = substr($$0, 1, RSTART) sprintf("%.5f", value + 0.1) substr($$0, RSTART + RLENGTH); arc = 0; pin = 0 } { print }' \
	$(3) > $(4)

# The check must fail on a copy of the views with one LEF pin moved by a track, a TopMetal2 obstruction, one func
# setup arc and one shift hold arc 0.1 ns longer, and the block's own func constraints, which source the sign-off helper.
VIEWS_FAULT := $(VIEWS_DIR)/fault
check-views-fault: $(VIEWS_FILES)
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)/logs
	ln -s ../$(TOP)_slow.spef ../$(TOP)_shift_slow.sdc $(VIEWS_FAULT)
	cp $(SDC) $(VIEWS_FAULT)/$(TOP)_func_slow.sdc
	awk '/^  PIN est_valid$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 0.42; $$5 += 0.42; pin = 0 } { print } \
		/^  OBS$$/ { print "    LAYER TopMetal2 ;"; print "      RECT 100 100 110 110 ;" }' \
		$(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULT)/$(TOP).lef
	$(call lengthen_arc,est_valid,setup_rising,$(VIEWS_DIR)/$(TOP)_func_slow.lib,$(VIEWS_FAULT)/$(TOP)_func_slow.lib)
	$(call lengthen_arc,scan_in[0],hold_rising,$(VIEWS_DIR)/$(TOP)_shift_slow.lib,$(VIEWS_FAULT)/$(TOP)_shift_slow.lib)
	for file in $(TOP).lef $(TOP)_func_slow.lib $(TOP)_shift_slow.lib; do \
		! cmp -s $(VIEWS_DIR)/$$file $(VIEWS_FAULT)/$$file || { echo "$$file: nothing planted"; exit 1; }; done
	$(CHECK_VIEWS) --dir $(VIEWS_FAULT) --corner slow $(VIEWS_LIBS_slow) > $(VIEWS_FAULT)/check.log 2>&1; \
		status=$$?; cat $(VIEWS_FAULT)/check.log; \
		test $$status = 1 && grep -q '^FAIL pin est_valid' $(VIEWS_FAULT)/check.log \
		&& grep -q '^FAIL func slow: est_valid setup rise' $(VIEWS_FAULT)/check.log \
		&& grep -q '^FAIL shift slow: scan_in\[0\] hold rise' $(VIEWS_FAULT)/check.log \
		&& grep -q '^FAIL the LEF holds TopMetal2' $(VIEWS_FAULT)/check.log \
		&& grep -q '^FAIL func slow: $(TOP)_func_slow.sdc is not self-contained' $(VIEWS_FAULT)/check.log \
		|| { echo "the view check did not catch the five planted faults"; exit 1; }
	@echo "views: the check caught the five planted faults"
