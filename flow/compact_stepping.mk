# stepping field of the compact derivative: the jumper check of a routed layout, and a trial stepping on a copy

STEPPING_LEFS = $(TECH_LEF) $(SC_LEF)
STEPPING_GDS = $(GDS_MERGE) flow/gds.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(SC_GDS) $(MACRO_GDS) \
	--map $(LAYER_MAP) --top $(TOP)

.PHONY: check-jumpers check-jumpers-fault compact-stepping-trial

# every pair fixed side by side and every jumper intact, on the layout in $(BUILD), with the field of ID 0x4D530101
STEPPING_FIELD ?= 0x01
check-jumpers: $(BUILD)/6_final.gds
	@$(PYTHON) flow/check_jumpers.py --def $(BUILD)/6_final.def --lef $(STEPPING_LEFS) --expect $(STEPPING_FIELD) \
		> $(BUILD)/logs/check_jumpers.log 2>&1; status=$$?; cat $(BUILD)/logs/check_jumpers.log; exit $$status

# The check must fail on a copy of the routed DEF whose bit 3 has lost its jumper.
STEPPING_FROM ?= $(COMPACT_BUILD)/eco
STEPPING_FAULT ?= $(COMPACT_BUILD)/stepping-fault
check-jumpers-fault:
	@test -s $(STEPPING_FROM)/6_final.def || { echo "no routed layout in $(STEPPING_FROM)"; exit 1; }
	@mkdir -p $(STEPPING_FAULT)
	sed '/^    - regs\.stepping\.field\\\[3\\\]/,/;$$/s/+ FIXED Metal1 ( [0-9]* [0-9]* ) Via1_YY ( [0-9]* \* ) ( \* [0-9]* )//' \
		$(STEPPING_FROM)/6_final.def > $(STEPPING_FAULT)/no_jumper.def
	@! cmp -s $(STEPPING_FROM)/6_final.def $(STEPPING_FAULT)/no_jumper.def || { echo "the copy still has every jumper"; exit 1; }
	@if $(PYTHON) flow/check_jumpers.py --def $(STEPPING_FAULT)/no_jumper.def --lef $(STEPPING_LEFS) \
		> $(STEPPING_FAULT)/no_jumper.log 2>&1; then cat $(STEPPING_FAULT)/no_jumper.log; \
		echo "check-jumpers-fault: the check passed a layout without the jumper of bit 3"; exit 1; fi
	@grep -E '^(FAIL|jumpers:)' $(STEPPING_FAULT)/no_jumper.log
	@echo "check-jumpers-fault: the missing jumper is found"

# Trial stepping on a copy of a routed layout: bit 1 moves to its tie-high cell (field 0x03). It passes only when
# the jumper check reads 0x03 on the copy, the GDS of both, merged alike, differ on Metal2 and Via1 alone, and the
# copy's netlist is proven equal to the RTL with bit 1 changed and fails against the unchanged RTL at the read
# data's bit 1 alone. The proofs use the equivalence recipe of the placed netlist, each in a folder that holds the
# copy's netlist with its scan outputs at zero and the synthesis stages as hints.
STEPPING_TRIAL ?= $(COMPACT_BUILD)/stepping-trial
STEPPING_BIT ?= 1
STEPPING_TO ?= high
STEPPING_VALUE ?= 0x03
STEPPING_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(COMPACT_BUILD)/design.json'))['files']))")
compact-stepping-trial:
	@test -s $(STEPPING_FROM)/6_final.def && test -d $(COMPACT_BUILD)/synth/stages \
		|| { echo "no routed layout in $(STEPPING_FROM) or no synthesis of $(COMPACT_BUILD)"; exit 1; }
	rm -rf $(STEPPING_TRIAL) && mkdir -p $(STEPPING_TRIAL)/logs $(STEPPING_TRIAL)/rtl
	cp $(STEPPING_FROM)/6_final.def $(STEPPING_TRIAL)/start.def
	$(PYTHON) flow/stepping_change.py move --def $(STEPPING_TRIAL)/start.def --lef $(STEPPING_LEFS) \
		--bit $(STEPPING_BIT) --to $(STEPPING_TO) --out $(STEPPING_TRIAL)/changed.def
	$(PYTHON) flow/check_jumpers.py --def $(STEPPING_TRIAL)/changed.def --lef $(STEPPING_LEFS) \
		--expect $(STEPPING_VALUE) > $(STEPPING_TRIAL)/logs/check_jumpers.log 2>&1 \
		|| { cat $(STEPPING_TRIAL)/logs/check_jumpers.log; exit 1; }
	tail -1 $(STEPPING_TRIAL)/logs/check_jumpers.log

	for name in start changed; do \
		$(STEPPING_GDS) --def $(STEPPING_TRIAL)/$$name.def --out $(STEPPING_TRIAL)/$$name.gds \
			> $(STEPPING_TRIAL)/logs/$$name.gds.log 2>&1 || { tail -5 $(STEPPING_TRIAL)/logs/$$name.gds.log; exit 1; }; \
	done
	$(GDS_MERGE) flow/stepping_change.py layers $(STEPPING_TRIAL)/start.gds $(STEPPING_TRIAL)/changed.gds \
		--map $(LAYER_MAP) --allow Metal2 Via1 > $(STEPPING_TRIAL)/logs/layers.log 2>&1; \
		status=$$?; cat $(STEPPING_TRIAL)/logs/layers.log; exit $$status

	RESULTS_DIR=$(CURDIR)/$(STEPPING_TRIAL) STEPPING_DEF=$(CURDIR)/$(STEPPING_TRIAL)/changed.def \
		STEPPING_NETLIST=$(CURDIR)/$(STEPPING_TRIAL)/changed_routed.v \
		$(PIN) $(LAYOUT) flow/stepping_change.tcl > $(STEPPING_TRIAL)/logs/netlist.log 2>&1 \
		|| { tail -5 $(STEPPING_TRIAL)/logs/netlist.log; exit 1; }
	$(PYTHON) flow/stepping_change.py rtl --source $(filter %/msel_stepping.sv,$(STEPPING_RTL)) --bit $(STEPPING_BIT) \
		--to $(STEPPING_TO) --out $(STEPPING_TRIAL)/rtl/msel_stepping.sv
	for proof in changed first; do \
		mkdir -p $(STEPPING_TRIAL)/$$proof/synth && cp -r $(COMPACT_BUILD)/synth/stages $(STEPPING_TRIAL)/$$proof/synth/ && \
		touch $(STEPPING_TRIAL)/$$proof/5_place.odb && \
		$(PYTHON) flow/stepping_change.py netlist --netlist $(STEPPING_TRIAL)/changed_routed.v \
			--out $(STEPPING_TRIAL)/$$proof/5_place.v || exit 1; \
	done
	$(MAKE) --no-print-directory BUILD=$(STEPPING_TRIAL)/changed -o $(STEPPING_TRIAL)/changed/5_place.odb \
		RTL_FILES="$(STEPPING_TRIAL)/rtl/msel_stepping.sv $(filter-out %/msel_stepping.sv,$(STEPPING_RTL))" equiv \
		> $(STEPPING_TRIAL)/logs/proof_changed.log 2>&1; echo $$? > $(STEPPING_TRIAL)/changed/status
	$(MAKE) --no-print-directory BUILD=$(STEPPING_TRIAL)/first -o $(STEPPING_TRIAL)/first/5_place.odb \
		RTL_FILES="$(STEPPING_RTL)" equiv > $(STEPPING_TRIAL)/logs/proof_first.log 2>&1; echo $$? > $(STEPPING_TRIAL)/first/status
	$(PYTHON) flow/stepping_change.py verdicts --trial $(STEPPING_TRIAL) --bit $(STEPPING_BIT)
