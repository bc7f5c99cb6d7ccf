# proofs of the link-mode-changed stepping: the rate revision against the base, and the base against release 1.1

LINKFLAG_PROOF ?= build/proof/linkflag
LINKFLAG_LEAK := eco/linkflag/faults/rate_clear_on_rate_ctrl.patch
LINKFLAG_FAULT := eco/linkflag/faults/drop_count_bit20.patch
LINKFLAG_ID_FAULT := eco/linkflag/faults/id_bit8.patch
LINKFLAG_TIMEOUT ?= 1800

.PHONY: linkflag-equiv linkflag-equiv-leak linkflag-masked-equiv linkflag-masked-equiv-fault \
	linkflag-masked-equiv-id-fault

linkflag_files = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")

# $(call linkflag_sources,folder,fault of the base copy) and $(call rate_linkflag_sources,folder,fault of the rate copy)
define linkflag_sources
	rm -rf $(1) && mkdir -p $(1)/logs
	$(MAKE) --no-print-directory linkflag-src LINKFLAG_BUILD=$(1)/base > $(1)/logs/src.log || { tail -5 $(1)/logs/src.log; exit 1; }
	$(if $(2),patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/base/src < $(2) >> $(1)/logs/src.log)
endef

define rate_linkflag_sources
	$(MAKE) --no-print-directory rate-linkflag-src RATE_LINKFLAG_BUILD=$(1)/rate >> $(1)/logs/src.log || { tail -5 $(1)/logs/src.log; exit 1; }
	$(if $(2),patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/rate/src < $(2) >> $(1)/logs/src.log)
endef

# $(call linkflag_rate_proof,folder,fault) runs the lemma and the pairing proof of the existing rate proof on the
# two changed copies and keeps the status and time of each
define linkflag_rate_proof
	$(call linkflag_sources,$(1),)
	$(call rate_linkflag_sources,$(1),$(2))
	start=$$(date +%s); \
	PROOF_OUT=$(1) PROOF_ENABLE=$(PROOF_ENABLE) PROOF_BASE_FILES="$(call linkflag_files,$(1)/base)" \
		PROOF_RATE_FILES="$(call linkflag_files,$(1)/rate)" TMPDIR=/tmp taskset -c $(PROOF_CPUS) \
		timeout $(LINKFLAG_TIMEOUT) yosys -q -l $(1)/logs/equiv.log -c tests/equiv/rate_equiv.tcl > $(1)/logs/equiv.out 2>&1; \
		echo $$? > $(1)/equiv.status; echo "pairing $$(( $$(date +%s) - start )) s" > $(1)/time.txt
	cd $(1) && start=$$(date +%s); \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) timeout $(LINKFLAG_TIMEOUT) $(YOSYS_ABC) -f $(CURDIR)/tests/equiv/lemma.abc \
		> logs/lemma.log 2>&1; echo $$? > lemma.status; echo "lemma $$(( $$(date +%s) - start )) s" >> time.txt
	grep -h '^pass\|^pairs' $(1)/logs/equiv.out || true
	grep -h 'ERROR' $(1)/logs/equiv.log | head -3 || true
	grep -h 'Property\|asserted' $(1)/logs/lemma.log || true
	cat $(1)/time.txt
endef

# Passes only when the lemma and every pairing are proved.
linkflag-equiv:
	$(call linkflag_rate_proof,$(LINKFLAG_PROOF)/equiv,)
	test "$$(cat $(LINKFLAG_PROOF)/equiv/equiv.status)" = 0 && grep -q '^pairs proved' $(LINKFLAG_PROOF)/equiv/logs/equiv.out
	test "$$(cat $(LINKFLAG_PROOF)/equiv/lemma.status)" = 0 && grep -q '^Property proved' $(LINKFLAG_PROOF)/equiv/logs/lemma.log
	@echo "linkflag-equiv: PROVED"

# The flag fault in the rate copy must leave a port unproven while the lemma still holds.
linkflag-equiv-leak:
	$(call linkflag_rate_proof,$(LINKFLAG_PROOF)/leak,$(LINKFLAG_LEAK))
	grep -q '^Property proved' $(LINKFLAG_PROOF)/leak/logs/lemma.log
	test "$$(cat $(LINKFLAG_PROOF)/leak/equiv.status)" != 0 && grep -q 'error: port .* differs' $(LINKFLAG_PROOF)/leak/logs/equiv.log
	@echo "linkflag-equiv-leak: leak found"

# $(call linkflag_masked_proof,folder,fault) pairs the changed base with release 1.1's base RTL, then runs PDR on
# the read data that remains
define linkflag_masked_proof
	$(call linkflag_sources,$(1),$(2))
	start=$$(date +%s); \
	PROOF_OUT=$(1) PROOF_GOLD_FILES="$(RTL_FILES)" PROOF_GATE_FILES="$(call linkflag_files,$(1)/base)" \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) timeout $(LINKFLAG_TIMEOUT) yosys -q -l $(1)/logs/masked.log \
		-c tests/equiv/linkflag_masked.tcl > $(1)/logs/masked.out 2>&1; \
		echo $$? > $(1)/masked.status; echo "pairing $$(( $$(date +%s) - start )) s" > $(1)/time.txt
	cd $(1) && start=$$(date +%s); \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) timeout $(LINKFLAG_TIMEOUT) $(YOSYS_ABC) -f $(CURDIR)/tests/equiv/linkflag_masked.abc \
		> logs/pdr.log 2>&1; echo $$? > pdr.status; echo "pdr $$(( $$(date +%s) - start )) s" >> time.txt
	grep -h '^pass\|^pairs' $(1)/logs/masked.out || true
	grep -h 'ERROR' $(1)/logs/masked.log | head -3 || true
	grep -h 'Property\|asserted' $(1)/logs/pdr.log || true
	cat $(1)/time.txt
endef

# Passes only when every pairing and the masked read data are proved.
linkflag-masked-equiv:
	$(call linkflag_masked_proof,$(LINKFLAG_PROOF)/masked,)
	test "$$(cat $(LINKFLAG_PROOF)/masked/masked.status)" = 0 && grep -q '^pairs proved' $(LINKFLAG_PROOF)/masked/logs/masked.out
	test "$$(cat $(LINKFLAG_PROOF)/masked/pdr.status)" = 0 && grep -q '^Property proved' $(LINKFLAG_PROOF)/masked/logs/pdr.log
	@echo "linkflag-masked-equiv: PROVED"

# The flag copied into DROP_COUNT[20] must give a trace in which the compared read data differ.
linkflag-masked-equiv-fault:
	$(call linkflag_masked_proof,$(LINKFLAG_PROOF)/fault,$(LINKFLAG_FAULT))
	test "$$(cat $(LINKFLAG_PROOF)/fault/masked.status)" = 0 && grep -q '^pairs proved' $(LINKFLAG_PROOF)/fault/logs/masked.out
	grep -q 'was asserted in frame' $(LINKFLAG_PROOF)/fault/logs/pdr.log
	@echo "linkflag-masked-equiv-fault: difference found"

# ID[8] cleared in the flag stepping must give a trace in which the compared read data differ.
linkflag-masked-equiv-id-fault:
	$(call linkflag_masked_proof,$(LINKFLAG_PROOF)/id-fault,$(LINKFLAG_ID_FAULT))
	test "$$(cat $(LINKFLAG_PROOF)/id-fault/masked.status)" = 0 && grep -q '^pairs proved' $(LINKFLAG_PROOF)/id-fault/logs/masked.out
	grep -q 'was asserted in frame' $(LINKFLAG_PROOF)/id-fault/logs/pdr.log
	@echo "linkflag-masked-equiv-id-fault: difference found"
