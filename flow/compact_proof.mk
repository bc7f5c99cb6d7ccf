# proofs of the compact derivative: each revision against its flag stepping, and the rate revision against the base

COMPACT_PROOF ?= build/proof/compact
COMPACT_TIMEOUT ?= 900
COMPACT_BASE_FAULT := eco/compact/faults/bit_0_low.patch
COMPACT_RATE_FAULT := eco/compact/faults/bit_1_high.patch

# The tie cells are elaborated from the kit's own models, read in place. The proof's clock gate model in
# tests/equiv/cells.sv comes first, so that the kit's definition of that cell is the one discarded.
COMPACT_MODELS = tests/equiv/cells.sv --waiver-file tests/equiv/compact_kit.toml --allow-lib-module-redef \
	--top sg13g2_tiehi --top sg13g2_tielo -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: compact-equiv compact-equiv-fault compact-rate-equiv compact-rate-equiv-fault compact-rate-base-equiv \
	compact-rate-base-equiv-fault ci-compact

# $(call compact_copy,folder,target,variable,fault)
define compact_copy
	$(MAKE) --no-print-directory $(2) $(3)=$(1) >> $(dir $(1))logs/src.log || { tail -5 $(dir $(1))logs/src.log; exit 1; }
	$(if $(4),patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/src < $(4) >> $(dir $(1))logs/src.log)
endef

# $(call compact_pairing,folder,flag copy target,its variable,derivative target,its variable,fault)
# pairs the derivative with its flag stepping and keeps the status and time
define compact_pairing
	rm -rf $(1) && mkdir -p $(1)/logs
	$(call compact_copy,$(1)/flag,$(2),$(3),)
	$(call compact_copy,$(1)/compact,$(4),$(5),$(6))
	start=$$(date +%s); \
	PROOF_OUT=$(1) PROOF_GOLD_FILES="$(call linkflag_files,$(1)/flag) $(COMPACT_MODELS)" \
		PROOF_GATE_FILES="$(call linkflag_files,$(1)/compact) $(COMPACT_MODELS)" TMPDIR=/tmp taskset -c $(PROOF_CPUS) \
		timeout $(COMPACT_TIMEOUT) yosys -q -l $(1)/logs/equiv.log -c tests/equiv/compact_equiv.tcl > $(1)/logs/equiv.out 2>&1; \
		echo $$? > $(1)/equiv.status; echo "pairing $$(( $$(date +%s) - start )) s" > $(1)/time.txt
	grep -h '^pass\|^pairs' $(1)/logs/equiv.out || true
	grep -h 'ERROR' $(1)/logs/equiv.log | head -3 || true
	echo "tie cells: flag $$(cat $(1)/gold.ties.txt 2>/dev/null), derivative $$(cat $(1)/gate.ties.txt 2>/dev/null)"
	cat $(1)/time.txt
endef

# A pass needs every pairing proved and the sixteen tie cells of the derivative read from their models.
compact_proved = test "$$(cat $(1)/equiv.status)" = 0 && grep -q '^pairs proved' $(1)/logs/equiv.out && \
	grep -qx '16 objects.' $(1)/gate.ties.txt
compact_found = test "$$(cat $(1)/equiv.status)" != 0 && grep -q 'error: port s_axi_rdata differs' $(1)/logs/equiv.log

compact-equiv:
	$(call compact_pairing,$(COMPACT_PROOF)/base,linkflag-src,LINKFLAG_BUILD,compact-src,COMPACT_BUILD,)
	$(call compact_proved,$(COMPACT_PROOF)/base)
	@echo "compact-equiv: PROVED"

# bit 0 moved to its tie-low cell must leave the read data unproven
compact-equiv-fault:
	$(call compact_pairing,$(COMPACT_PROOF)/base-fault,linkflag-src,LINKFLAG_BUILD,compact-src,COMPACT_BUILD,$(COMPACT_BASE_FAULT))
	$(call compact_found,$(COMPACT_PROOF)/base-fault)
	@echo "compact-equiv-fault: difference found"

compact-rate-equiv:
	$(call compact_pairing,$(COMPACT_PROOF)/rate,rate-linkflag-src,RATE_LINKFLAG_BUILD,compact-rate-src,COMPACT_RATE_BUILD,)
	$(call compact_proved,$(COMPACT_PROOF)/rate)
	@echo "compact-rate-equiv: PROVED"

# bit 1 moved to its tie-high cell must leave the read data unproven
compact-rate-equiv-fault:
	$(call compact_pairing,$(COMPACT_PROOF)/rate-fault,rate-linkflag-src,RATE_LINKFLAG_BUILD,compact-rate-src,COMPACT_RATE_BUILD,$(COMPACT_RATE_FAULT))
	$(call compact_found,$(COMPACT_PROOF)/rate-fault)
	@echo "compact-rate-equiv-fault: difference found"

# $(call compact_rate_base,folder,fault of the rate copy) runs the lemma and the pairing proof of the rate
# revision (tests/equiv/rate_equiv.tcl, lemma.abc) on the two derivative copies
define compact_rate_base
	rm -rf $(1) && mkdir -p $(1)/logs
	$(call compact_copy,$(1)/base,compact-src,COMPACT_BUILD,)
	$(call compact_copy,$(1)/rate,compact-rate-src,COMPACT_RATE_BUILD,$(2))
	start=$$(date +%s); \
	PROOF_OUT=$(1) PROOF_ENABLE=$(PROOF_ENABLE) PROOF_BASE_FILES="$(call linkflag_files,$(1)/base) $(COMPACT_MODELS)" \
		PROOF_RATE_FILES="$(call linkflag_files,$(1)/rate) $(COMPACT_MODELS)" TMPDIR=/tmp taskset -c $(PROOF_CPUS) \
		timeout $(COMPACT_TIMEOUT) yosys -q -l $(1)/logs/equiv.log -c tests/equiv/rate_equiv.tcl > $(1)/logs/equiv.out 2>&1; \
		echo $$? > $(1)/equiv.status; echo "pairing $$(( $$(date +%s) - start )) s" > $(1)/time.txt
	cd $(1) && start=$$(date +%s); \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) timeout $(COMPACT_TIMEOUT) $(YOSYS_ABC) -f $(CURDIR)/tests/equiv/lemma.abc \
		> logs/lemma.log 2>&1; echo $$? > lemma.status; echo "lemma $$(( $$(date +%s) - start )) s" >> time.txt
	grep -h '^pass\|^pairs' $(1)/logs/equiv.out || true
	grep -h 'ERROR' $(1)/logs/equiv.log | head -3 || true
	grep -h 'Property\|asserted' $(1)/logs/lemma.log || true
	cat $(1)/time.txt
endef

# A tie cell left as a box would show in the statistics of its design.
compact_unboxed = grep -q '^=== rate ===' $(1)/rate.stat.txt && ! grep -q 'sg13g2_tie' $(1)/base.stat.txt $(1)/rate.stat.txt

# Passes only when the lemma and every pairing are proved.
compact-rate-base-equiv:
	$(call compact_rate_base,$(COMPACT_PROOF)/rate-base,)
	$(call compact_unboxed,$(COMPACT_PROOF)/rate-base)
	test "$$(cat $(COMPACT_PROOF)/rate-base/equiv.status)" = 0 && grep -q '^pairs proved' $(COMPACT_PROOF)/rate-base/logs/equiv.out
	test "$$(cat $(COMPACT_PROOF)/rate-base/lemma.status)" = 0 && grep -q '^Property proved' $(COMPACT_PROOF)/rate-base/logs/lemma.log
	@echo "compact-rate-base-equiv: PROVED"

# bit 1 moved in the rate copy alone must leave the read data unproven while the lemma still holds
compact-rate-base-equiv-fault:
	$(call compact_rate_base,$(COMPACT_PROOF)/rate-base-fault,$(COMPACT_RATE_FAULT))
	grep -q '^Property proved' $(COMPACT_PROOF)/rate-base-fault/logs/lemma.log
	$(call compact_unboxed,$(COMPACT_PROOF)/rate-base-fault)
	$(call compact_found,$(COMPACT_PROOF)/rate-base-fault)
	@echo "compact-rate-base-equiv-fault: difference found"

# CI: both derivative copies, their benches, the four-state simulation and the two short proofs
ci-compact: compact-src compact-rate-src
	signoff run $(COMPACT_SIGNOFF) -D src=$(COMPACT_BUILD) --only design,bench --out $(COMPACT_BUILD)/signoff-ci
	signoff run $(COMPACT_RATE_SIGNOFF) -D src=$(COMPACT_RATE_BUILD) --only design,bench --out $(COMPACT_RATE_BUILD)/signoff-ci
	for folder in $(COMPACT_BUILD) $(COMPACT_RATE_BUILD); do \
		tools/fourstate.sh $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$$folder/design.json'))['files']))") \
			|| exit 1; \
	done
	$(MAKE) compact-equiv compact-rate-equiv
