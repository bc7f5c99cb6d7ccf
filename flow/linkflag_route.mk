# Metal-only route of the link-mode-changed stepping: the new branches of the trimmed layout are routed in a scratch
# session and added to its DEF, which is then compared with the start layout, checked and streamed.
LINKFLAG_START ?= $(BUILD)/eco
RATE_LINKFLAG_START ?= $(RATE_BUILD)/eco

# New wires stay on Metal1 to Metal3, so that the change keeps every mask from Via3 up. A layout that does not route
# clean there is routed again with one more layer, and the log names the nets of each violation.
LINKFLAG_LAYERS ?= Metal1-Metal3 Metal1-Metal4 Metal1-Metal5
LINKFLAG_FROZEN ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# $(call linkflag_route,FOLDER,START)
define linkflag_route
$(1)/6_final.gds: $(1)/6_0_patched.def $(1)/changed_nets.txt flow/linkflag_route.tcl flow/linkflag_splice.py \
		flow/linkflag_wires.py $(FLOW_COMMON)
	@mkdir -p $(1)/logs
	rm -f $(1)/6_0_routed.def $(1)/6_final.def $(1)/6_final.odb $(1)/6_final.gds $(1)/logs/linkflag_final.log
	for layers in $(LINKFLAG_LAYERS); do \
		RESULTS_DIR=$(CURDIR)/$(1) LINKFLAG_STEP=route LINKFLAG_LAYERS=$$$$layers \
			$(PIN) $(LAYOUT) flow/linkflag_route.tcl > $(1)/logs/linkflag_route.log 2>&1 \
			|| { tail -20 $(1)/logs/linkflag_route.log; exit 1; }; \
		grep "^linkflag:" $(1)/logs/linkflag_route.log; \
		$(PYTHON) flow/linkflag_splice.py splice --patched $(1)/6_0_patched.def --routed $(1)/6_0_routed.def \
			--nets $(1)/changed_nets.txt --pins $(1)/route_pins.txt --out $(1)/6_final.def || exit 1; \
		$(PYTHON) flow/linkflag_splice.py compare --start $(2)/6_final.def --final $(1)/6_final.def \
			--nets $(1)/changed_nets.txt || { rm -f $(1)/6_final.def; exit 1; }; \
		RESULTS_DIR=$(CURDIR)/$(1) LINKFLAG_STEP=final \
			$(PIN) $(LAYOUT) flow/linkflag_route.tcl > $(1)/logs/linkflag_final.log 2>&1 \
			&& { echo "linkflag: new wires on $$$$layers"; break; }; \
		grep "^linkflag:" $(1)/logs/linkflag_final.log; \
		echo "linkflag: not clean on $$$$layers, nets of the violations:"; \
		grep -h -o "net:[^ ]*" $(1)/6_final_drc.rpt | sort -u | head -20; \
		grep -o "^Net: .*" $(1)/logs/linkflag_final.log | head -20; \
		test "$$$$layers" != "$(lastword $(LINKFLAG_LAYERS))" || { rm -f $(1)/6_final.def; exit 1; }; \
	done
	grep "^linkflag:" $(1)/logs/linkflag_final.log
	$(PYTHON) flow/linkflag_wires.py masks --start $(2)/6_final.def --final $(1)/6_final.def \
		--lef $(TECH_LEF) --frozen $(LINKFLAG_FROZEN) > $(1)/logs/linkflag_masks.log \
		|| { cat $(1)/logs/linkflag_masks.log; exit 1; }
	cat $(1)/logs/linkflag_masks.log
	$(GDS_MERGE) flow/gds.py --def $(1)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--gds $(SC_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(TOP) --out $$@ \
		--png $(1)/layout.png --layers $(PLATFORM_DIR)/sg13g2.lyp > $(1)/logs/gds.log 2>&1 \
		|| { tail -20 $(1)/logs/gds.log; exit 1; }
	tail -2 $(1)/logs/gds.log
endef

$(eval $(call linkflag_route,$(LINKFLAG_BUILD),$(LINKFLAG_START)))
$(eval $(call linkflag_route,$(RATE_LINKFLAG_BUILD),$(RATE_LINKFLAG_START)))

.PHONY: linkflag-route rate-linkflag-route
linkflag-route: $(LINKFLAG_BUILD)/6_final.gds
rate-linkflag-route: $(RATE_LINKFLAG_BUILD)/6_final.gds
