# ============================================================================
# eco.mk : release 1.3 metal-only change on release 1.2's routed top
# ============================================================================

ECO        = $(BUILD)/shrike_mdet_eco
ECO_SOURCE = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench, vectors and model
# ----------------------------------------------------------------------------
# The project's own files stay as release 1.2 has them. The patches apply to
# a copy, and a patched model writes the copy's vectors again.
ECO_SOURCE_INPUTS = $(shell find rtl tb tests/cases tests/models model -type f | sort) $(ECO_PATCHES)

$(ECO)/source.sig: FORCE
	@$(call signature,$@,$(ECO_SOURCE_INPUTS),eco-source)

$(ECO_SOURCE)/done: $(ECO)/source.sig
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases tests/models $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	if [ -f eco/model.patch ]; then \
	    cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py > $(abspath $(ECO))/cases.log; \
	fi
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Release 1.2's synthesis script and settings, on the patched copy. The
# netlist is the reference of the change, not a layout input.
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("designs/shrike_mdet.json"))["files"]))'))

$(ECO)/synth.sig: $(ECO_SOURCE)/done FORCE
	@$(call signature,$@,$(ECO_RTL_FILES) constraints/shrike_mdet.func.sdc tools/synth.tcl,$(call synthesize,shrike_mdet,rtl.f,sdc,out,mdet_part))

$(ECO)/synth.v: $(ECO)/synth.sig
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/rtl.f
	$(call logged,$(@D)/synth.log,$(call synthesize,shrike_mdet,$(@D)/rtl.f,constraints/shrike_mdet.func.sdc,$(@D),mdet_part))

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

# ----------------------------------------------------------------------------
# Change on the routed top
# ----------------------------------------------------------------------------
# Release 1.2's routed top as make rebuilds it is the start. The change stage
# connects spare cells and routes the changed nets with every other wire
# held, and only those nets' wires are spliced into the start's DEF. An
# attempt that leaves router markers on a spare's pins bars that spare, and
# the stage runs again, at most three times.
ECO_LAYOUT = LEVEL=shrike_mdet RESULTS_DIR=$(ECO)

$(ECO)/start.def: $(BUILD)/shrike_mdet/final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO)/10_change.sig: $(ECO)/start.def FORCE
	@$(call signature,$@,$< flow/settings.tcl flow/shrike_mdet/settings.tcl $(VIEWS) flow/10_change.tcl flow/11_change_db.tcl scripts/def_splice.py scripts/eco_wires.py,$(call layout,flow/10_change.tcl))

$(ECO)/7_eco.odb: $(ECO)/10_change.sig
	rm -f $(ECO)/7_eco.def $(ECO)/10_change_banned.txt $@
	for attempt in 1 2 3; do \
	    if $(ECO_LAYOUT) $(call layout,flow/10_change.tcl) > $(ECO)/10_change.log 2>&1; then break; fi; \
	    grep -q 'is barred' $(ECO)/10_change.log && [ $$attempt -lt 3 ] || { tail -40 $(ECO)/10_change.log; exit 1; }; \
	    echo "change: attempt $$attempt left router markers on spares, barred: $$(tr '\n' ' ' < $(ECO)/10_change_banned.txt)"; \
	done
	$(PYTHON) scripts/def_splice.py $(ECO)/10_change_edit.def $(ECO)/10_change_routed.def \
	    --nets $(ECO)/reports/10_change_nets.txt --out $(ECO)/7_eco.def.part
	mv $(ECO)/7_eco.def.part $(ECO)/7_eco.def
	$(PYTHON) scripts/eco_wires.py $(ECO)/start.def $(ECO)/7_eco.def \
	    --routed $(ECO)/reports/10_change_nets.txt --allowed-layers $(ECO_LAYERS) \
	    --out $(ECO)/reports/10_change_wires.rpt
	$(call logged,$(ECO)/11_change_db.log,$(ECO_LAYOUT) $(call layout,flow/11_change_db.tcl))
	cp $(ECO)/reports/10_change_drc.rpt $(ECO)/reports/7_eco_drc.rpt

# Layers on which the change may draw or remove wire: the pins' M1, the
# changed nets' M2 to M4, and M5, where two rerouted feedback nets of
# release 1.2 had wire.
ECO_LAYERS = M1,M2,M3,M4,M5

$(ECO)/final.sig: $(ECO)/7_eco.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/8_final.tcl flow/check_layout.tcl flow/shrike_mdet/settings.tcl flow/shrike_mdet/route.tcl constraints/shrike_mdet.func.sdc,$(call layout,flow/8_final.tcl))

$(ECO)/final.odb: $(ECO)/final.sig
	$(call logged,$(ECO)/8_final.log,$(ECO_LAYOUT) $(call layout,flow/8_final.tcl))

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb
	@test -f $@

$(ECO)/final.gds: $(ECO)/final.def $(BUILD)/mdet_part/final.gds $(BUILD)/mdet_part/views/mdet_part.lef scripts/merge_gds.py
	$(call logged,$(ECO)/final_gds.log,$(PYTHON) scripts/merge_gds.py --level shrike_mdet --def $< --out $@ \
	    --lef $(BUILD)/mdet_part/views/mdet_part.lef $(BUILD)/mdet_part/final.gds)

.PHONY: eco eco-route
eco-route: $(ECO)/final.def
eco: $(ECO)/final.gds $(ECO)/synth.v

# ----------------------------------------------------------------------------
# Own checks of the changed top
# ----------------------------------------------------------------------------
# Equivalence, scan and MBIST on the netlist and the four-state run read the
# changed top through TOP_RESULTS (Makefile); these two are its own.
.PHONY: eco-check-route eco-timing

# Routed-layout gate
eco-check-route: $(ECO)/final.def
	$(PYTHON) scripts/check_route.py shrike_mdet_eco --build $(BUILD) --unmatched '$(LAYOUT_UNMATCHED_SDC)'

# Slack of every path that the change made, at SS and FF
eco-timing: $(ECO)/final.def
	$(call logged,$(ECO)/change_timing.log,$(ECO_LAYOUT) NUM_CORES=4 $(call layout,flow/change_timing.tcl))
	cat $(ECO)/reports/change_timing.rpt

# Spares that the change used, and the reach of the complete modules left
.PHONY: eco-spare
eco-spare: $(ECO)/final.def
	mkdir -p $(ECO)/reports
	$(PYTHON) scripts/spare_check.py shrike_mdet --build $(BUILD) --def $< --change 2>&1 | tee $(ECO)/reports/spares.txt
