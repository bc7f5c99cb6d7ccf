# sequential equivalence of the rate revision with the base RTL

PROOF := build/proof
PROOF_CPUS ?= 0
PROOF_ENABLE := dut.regs.rate_enable
PROOF_LEAK := eco/rate/faults/leak_subband_63.patch
YOSYS_ABC ?= yosys-abc

.PHONY: rate-equiv rate-equiv-leak

# $(call rate_proof,folder,extra patches) runs the lemma and the pairing proof and keeps the status of each
define rate_proof
	rm -rf $(1) && mkdir -p $(1)/logs
	$(MAKE) --no-print-directory rate-src RATE_BUILD=$(1) > $(1)/logs/src.log || { tail -5 $(1)/logs/src.log; exit 1; }
	for patch in $(2); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/src < $$patch >> $(1)/logs/src.log || exit 1; \
	done
	PROOF_OUT=$(1) PROOF_ENABLE=$(PROOF_ENABLE) PROOF_BASE_FILES="$(RTL_FILES)" \
		PROOF_RATE_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")" \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) yosys -q -l $(1)/logs/equiv.log -c tests/equiv/rate_equiv.tcl \
		> $(1)/logs/equiv.out 2>&1; echo $$? > $(1)/equiv.status
	cd $(1) && TMPDIR=/tmp taskset -c $(PROOF_CPUS) $(YOSYS_ABC) -f $(CURDIR)/tests/equiv/lemma.abc > logs/lemma.log 2>&1; \
		echo $$? > lemma.status
	grep -h '^pass\|^pairs' $(1)/logs/equiv.out || true
	grep -h 'ERROR' $(1)/logs/equiv.log | head -3 || true
	grep -h 'Property\|asserted' $(1)/logs/lemma.log || true
endef

# Passes only when the lemma and every pairing are proved.
rate-equiv:
	$(call rate_proof,$(PROOF)/rate)
	test "$$(cat $(PROOF)/rate/equiv.status)" = 0 && grep -q '^pairs proved' $(PROOF)/rate/logs/equiv.out
	test "$$(cat $(PROOF)/rate/lemma.status)" = 0 && grep -q '^Property proved' $(PROOF)/rate/logs/lemma.log
	@echo "rate-equiv: PROVED"

# The planted leak must leave a port unproven while the lemma still holds.
rate-equiv-leak:
	$(call rate_proof,$(PROOF)/leak,$(PROOF_LEAK))
	grep -q '^Property proved' $(PROOF)/leak/logs/lemma.log
	test "$$(cat $(PROOF)/leak/equiv.status)" != 0 && grep -q 'error: port .* differs' $(PROOF)/leak/logs/equiv.log
	@echo "rate-equiv-leak: leak found"
