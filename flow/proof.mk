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

# mutant 27 of the rate revision against the rate RTL, on the lane alone
PROOF_MUTANT := eco/rate/faults/mutant_27.patch
PROOF_MUTANT_READ := eco/rate/faults/mutant_27_read.patch
PROOF_TIMEOUT ?= 1800

.PHONY: rate-mutant-equiv rate-mutant-equiv-read

lane_files = $$($(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('$(1)/design.json'))['files'] if '/msel_lane' in f))")

# $(call mutant_proof,folder,patch,strict) pairs the lane copies, then runs PDR on the data pins that remain
define mutant_proof
	rm -rf $(1) && mkdir -p $(1)/logs
	$(MAKE) --no-print-directory rate-src RATE_BUILD=$(1)/rate > $(1)/logs/src.log || { tail -5 $(1)/logs/src.log; exit 1; }
	$(MAKE) --no-print-directory rate-src RATE_BUILD=$(1)/mutant >> $(1)/logs/src.log || { tail -5 $(1)/logs/src.log; exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/mutant/src < $(2) >> $(1)/logs/src.log || exit 1
	PROOF_OUT=$(1) PROOF_STRICT=$(3) PROOF_GOLD_FILES="$(call lane_files,$(1)/rate)" PROOF_GATE_FILES="$(call lane_files,$(1)/mutant)" \
		TMPDIR=/tmp taskset -c $(PROOF_CPUS) yosys -q -l $(1)/logs/lane.log -c tests/equiv/lane_mutant.tcl \
		> $(1)/logs/lane.out 2>&1; echo $$? > $(1)/lane.status
	cd $(1) && TMPDIR=/tmp taskset -c $(PROOF_CPUS) timeout $(PROOF_TIMEOUT) $(YOSYS_ABC) -f $(CURDIR)/tests/equiv/lane.abc \
		> logs/pdr.log 2>&1; echo $$? > pdr.status
	grep -h '^pass\|^pairs' $(1)/logs/lane.out || true
	grep -h 'ERROR' $(1)/logs/lane.log | head -3 || true
	grep -h 'Property\|asserted' $(1)/logs/pdr.log || true
endef

# Passes only when every port of the lane is proved, the data pins in the cycles in which they write.
rate-mutant-equiv:
	$(call mutant_proof,$(PROOF)/mutant,$(PROOF_MUTANT),0)
	test "$$(cat $(PROOF)/mutant/lane.status)" = 0 && grep -q '^pairs proved' $(PROOF)/mutant/logs/lane.out
	test "$$(cat $(PROOF)/mutant/pdr.status)" = 0 && grep -q '^Property proved' $(PROOF)/mutant/logs/pdr.log
	@echo "rate-mutant-equiv: PROVED"

# The bit inverted at the read must give a trace in which a written word differs.
rate-mutant-equiv-read:
	$(call mutant_proof,$(PROOF)/mutant-read,$(PROOF_MUTANT_READ),0)
	test "$$(cat $(PROOF)/mutant-read/lane.status)" = 0 && grep -q '^pairs proved' $(PROOF)/mutant-read/logs/lane.out
	grep -q 'was asserted in frame' $(PROOF)/mutant-read/logs/pdr.log
	@echo "rate-mutant-equiv-read: difference found"

