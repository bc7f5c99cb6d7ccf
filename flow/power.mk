# Power of each revision on each workload, from one build of both revisions. The rate revision's run holds the
# base workload and then the rate workload, and is cut at the FIGURE rate_start_ns that its bench prints. [vars]
# can carry a figure's name but cannot leave a bound out, so each part gets a configuration of its own that
# includes the revision's and adds only its window.
POWER_OUT ?= $(BUILD)/power-split
POWER_RUN = $(PIN) signoff run -j $(THREADS) --only power

.PHONY: power-split
power-split:
	@test -s $(BUILD)/eco/6_final.def || { echo "power-split: no base layout in $(BUILD)/eco"; exit 1; }
	@test -s $(RATE_BUILD)/eco/6_final.def || { echo "power-split: no rate layout in $(RATE_BUILD)/eco"; exit 1; }
	@test -s $(RATE_BUILD)/design.json || { echo "power-split: no rate sources, make rate-src first"; exit 1; }
	@mkdir -p $(POWER_OUT)
	printf 'include = ["$(RATE_SIGNOFF)"]\n\n[power]\nto_ns = "rate_start_ns"\n' > $(POWER_OUT)/rate_base_part.toml
	printf 'include = ["$(RATE_SIGNOFF)"]\n\n[power]\nfrom_ns = "rate_start_ns"\n' > $(POWER_OUT)/rate_rate_part.toml

	$(POWER_RUN) $(SIGNOFF) -D build=$(BUILD)/eco --out $(POWER_OUT)/base > $(POWER_OUT)/base.log 2>&1 || true
	$(POWER_RUN) $(POWER_OUT)/rate_base_part.toml -D build=$(RATE_BUILD)/eco -D rate=$(RATE_BUILD) -D base=$(BUILD)/eco \
		--out $(POWER_OUT)/rate_base_part > $(POWER_OUT)/rate_base_part.log 2>&1 || true
	$(POWER_RUN) $(POWER_OUT)/rate_rate_part.toml -D build=$(RATE_BUILD)/eco -D rate=$(RATE_BUILD) -D base=$(BUILD)/eco \
		--out $(POWER_OUT)/rate_rate_part > $(POWER_OUT)/rate_rate_part.log 2>&1 || true

	$(PYTHON) flow/power_table.py --build $(BUILD) \
		"base revision, base workload=$(POWER_OUT)/base" \
		"rate revision, base workload=$(POWER_OUT)/rate_base_part" \
		"rate revision, rate workload=$(POWER_OUT)/rate_rate_part" > $(POWER_OUT)/power.txt
	cat $(POWER_OUT)/power.txt
