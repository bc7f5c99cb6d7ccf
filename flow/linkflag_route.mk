# Metal-only route of the link-mode-changed stepping: the changed nets of the patched layout are routed in a scratch
# session and spliced into its DEF, which is then compared with the start layout, checked and streamed.
LINKFLAG_START ?= $(BUILD)/eco
RATE_LINKFLAG_START ?= $(RATE_BUILD)/eco

# Every net that the change touches is routed again whole, on the signal layers that the layout uses, and the
# sign-off configurations hold the layers above them.
LINKFLAG_LAYERS ?= Metal2-Metal5

# $(call linkflag_route,FOLDER,START)
define linkflag_route
$(1)/6_final.gds: $(1)/6_0_patched.def $(1)/changed_nets.txt flow/linkflag_route.tcl flow/linkflag_splice.py $(FLOW_COMMON)
	@mkdir -p $(1)/logs
	rm -f $(1)/6_0_routed.def $(1)/6_final.def $(1)/6_final.odb $(1)/6_final.gds
	RESULTS_DIR=$(CURDIR)/$(1) LINKFLAG_STEP=route LINKFLAG_LAYERS=$(LINKFLAG_LAYERS) \
		$(PIN) $(LAYOUT) flow/linkflag_route.tcl > $(1)/logs/linkflag_route.log 2>&1 \
		|| { tail -20 $(1)/logs/linkflag_route.log; exit 1; }
	grep "^linkflag:" $(1)/logs/linkflag_route.log
	$(PYTHON) flow/linkflag_splice.py splice --patched $(1)/6_0_patched.def --routed $(1)/6_0_routed.def \
		--nets $(1)/changed_nets.txt --out $(1)/6_final.def
	$(PYTHON) flow/linkflag_splice.py compare --start $(2)/6_final.def --final $(1)/6_final.def \
		--nets $(1)/changed_nets.txt || { rm -f $(1)/6_final.def; exit 1; }
	RESULTS_DIR=$(CURDIR)/$(1) LINKFLAG_STEP=final \
		$(PIN) $(LAYOUT) flow/linkflag_route.tcl > $(1)/logs/linkflag_final.log 2>&1 \
		|| { tail -20 $(1)/logs/linkflag_final.log; exit 1; }
	grep "^linkflag:" $(1)/logs/linkflag_final.log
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
