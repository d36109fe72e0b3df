# ============================================================================
# Makefile : synthesis, layout and checks of shrike-mdet
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:

PYTHON    ?= python3
SIGNOFF   ?= signoff
OPENROAD  ?= openroad
BUILD     ?= build
LEVELS    := mdet_part shrike_mdet
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PARTITION_VIEWS = $(BUILD)/mdet_part/views
export NUM_CORES FLOW_HOME PARTITION_VIEWS

# Top's results and sign-off configuration
# The own checks, the hand-off and sign-off read the top from TOP_RESULTS
# under the configuration TOP_RUN.
TOP_RESULTS ?= $(BUILD)/shrike_mdet
TOP_RUN     ?= shrike_mdet
LEVEL_RESULTS_mdet_part   = $(BUILD)/mdet_part
LEVEL_RESULTS_shrike_mdet = $(TOP_RESULTS)
EQUIV_DESIGN_shrike_mdet  = designs/$(TOP_RUN).json
EQUIV_NETLIST_shrike_mdet = $(TOP_RESULTS)/final.v
EQUIV_STAGES_shrike_mdet  = $(TOP_RESULTS)/stages

include tools/tools.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------
# A stage reruns only when the sha256 of an input or of its command changes,
# because the signature file is rewritten only then. The command text stands
# for the tool settings in tools.mk.
# $(call signature,FILE,INPUTS,COMMAND)
define signature
mkdir -p $(dir $1)
{ sha256sum $2; printf '%s\n' '$(subst ','\'',$3)'; } > $1.new
if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# RTL files of a level
# RTL_LIST_<level> can name a file list instead of the design description.
rtl_files = $(if $(RTL_LIST_$1),$(shell cat $(RTL_LIST_$1)),$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))'))

FLOW_COMMON  = flow/load.tcl flow/settings.tcl
BLACK_BOXES_shrike_mdet = mdet_part
VIEWS = $(BUILD)/mdet_part/views/mdet_part.lef \
        $(foreach corner,ss tt ff,$(BUILD)/mdet_part/views/mdet_part_$(corner).lib)

# Step with its own log
# $(call logged,LOG,COMMAND)
logged = ($2) > $1 2>&1 || { tail -40 $1; echo "failed: see $1"; exit 1; }

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/%/synth.sig: FORCE
	@$(call signature,$@,$(call rtl_files,$*) constraints/$*.func.sdc tools/synth.tcl,$(call synthesize,$*,rtl.f,sdc,out,$(BLACK_BOXES_$*)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sig
	printf '%s\n' $(call rtl_files,$*) > $(@D)/rtl.f
	$(call logged,$(@D)/synth.log,$(call synthesize,$*,$(@D)/rtl.f,constraints/$*.func.sdc,$(@D),$(BLACK_BOXES_$*)))
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Top floorplan after partition views
$(BUILD)/shrike_mdet/1_floorplan.sig: $(VIEWS)

$(BUILD)/%/1_floorplan.sig: $(BUILD)/%/synth.v FORCE
	@$(call signature,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/1_floorplan.tcl $(filter-out flow/$*/route.tcl,$(wildcard flow/$*/*.tcl)) constraints/$*.func.sdc,$(call layout,flow/1_floorplan.tcl))

$(BUILD)/%/2_scan_swap.sig: $(BUILD)/%/1_floorplan.odb FORCE
	@$(call signature,$@,$< $(FLOW_COMMON) flow/2_scan_swap.tcl flow/$*/settings.tcl,$(call layout,flow/2_scan_swap.tcl))

$(BUILD)/%/3_pdn.sig: $(BUILD)/%/2_scan_swap.odb FORCE
	@$(call signature,$@,$< $(FLOW_COMMON) flow/3_pdn.tcl flow/$*/settings.tcl flow/$*/grid.tcl flow/row_end_straps.tcl $(wildcard flow/$*/pins.tcl),$(call layout,flow/3_pdn.tcl))

$(BUILD)/%/4_place.sig: $(BUILD)/%/3_pdn.odb FORCE
	@$(call signature,$@,$< $(FLOW_COMMON) flow/4_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/$*/settings.tcl constraints/$*.func.sdc,$(call layout,flow/4_place.tcl))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.sig
	$(call logged,$(@D)/1_floorplan.log,LEVEL=$* RESULTS_DIR=$(@D) NETLIST=$(@D)/synth.v $(call layout,flow/1_floorplan.tcl))

$(BUILD)/%/2_scan_swap.odb: $(BUILD)/%/2_scan_swap.sig
	$(call logged,$(@D)/2_scan_swap.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/2_scan_swap.tcl))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.sig
	$(call logged,$(@D)/3_pdn.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/3_pdn.tcl))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.sig
	$(call logged,$(@D)/4_place.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/4_place.tcl))

$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
LAYOUT_HOOKS = tools/layout_hooks.tcl
ROUTE_COMMON = flow/settings.tcl flow/load_corners.tcl flow/report_stage.tcl $(LAYOUT_HOOKS)
export LAYOUT_HOOKS

$(BUILD)/%/5_cts.sig: $(BUILD)/%/4_place.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/5_cts.tcl flow/scan_restitch.tcl $(wildcard flow/$*/cts.tcl) flow/$*/settings.tcl flow/$*/route.tcl constraints/$*.func.sdc,$(call layout,flow/5_cts.tcl))

$(BUILD)/%/6_groute.sig: $(BUILD)/%/5_cts.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/6_groute.tcl flow/$*/settings.tcl flow/$*/route.tcl constraints/$*.func.sdc,$(call layout,flow/6_groute.tcl))

$(BUILD)/%/7_route.sig: $(BUILD)/%/6_groute.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/7_route.tcl flow/$*/settings.tcl flow/$*/route.tcl,$(call layout,flow/7_route.tcl))

$(BUILD)/%/7_eco.sig: $(BUILD)/%/7_route.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/7_eco.tcl flow/$*/settings.tcl flow/$*/route.tcl constraints/$*.func.sdc,$(call layout,flow/7_eco.tcl))

$(BUILD)/%/final.sig: $(BUILD)/%/7_eco.odb FORCE
	@$(call signature,$@,$< $(ROUTE_COMMON) flow/8_final.tcl flow/check_layout.tcl flow/$*/settings.tcl flow/$*/route.tcl constraints/$*.func.sdc,$(call layout,flow/8_final.tcl))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.sig
	$(call logged,$(@D)/5_cts.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/5_cts.tcl))

$(BUILD)/%/6_groute.odb: $(BUILD)/%/6_groute.sig
	$(call logged,$(@D)/6_groute.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/6_groute.tcl))

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.sig
	$(call logged,$(@D)/7_route.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/7_route.tcl))

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.sig
	$(call logged,$(@D)/7_eco.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/7_eco.tcl))

$(BUILD)/%/final.odb: $(BUILD)/%/final.sig
	$(call logged,$(@D)/8_final.log,LEVEL=$* RESULTS_DIR=$(@D) $(call layout,flow/8_final.tcl))

# GDS merge
# The SRAM macros have no layout and stay empty cells.
$(BUILD)/shrike_mdet/final.gds: $(BUILD)/mdet_part/final.gds $(BUILD)/mdet_part/views/mdet_part.lef

$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/merge_gds.py
	$(call logged,$(@D)/final_gds.log,$(PYTHON) scripts/merge_gds.py --level $* --def $< --out $@ $(addprefix --lef ,$(filter %.lef,$^)) $(filter %.gds,$^))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# ABSTRACT_SOURCE=4_place takes the views from the placed partition, so the
# top's floorplan can be tried before the partition is routed.
ABSTRACT_SOURCE ?= final

$(BUILD)/mdet_part/views.sig: $(BUILD)/mdet_part/$(ABSTRACT_SOURCE).odb FORCE
	@$(call signature,$@,$< $(FLOW_COMMON) flow/9_abstract.tcl constraints/mdet_part.func.sdc,$(call layout,flow/9_abstract.tcl) $(ABSTRACT_SOURCE))

$(VIEWS) &: $(BUILD)/mdet_part/views.sig
	for corner in SS TT FF; do \
	    $(call logged,$(BUILD)/mdet_part/9_abstract_$$corner.log,CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) LEVEL=mdet_part RESULTS_DIR=$(BUILD)/mdet_part $(call layout,flow/9_abstract.tcl)); \
	done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	$(call logged,$(@D)/picture.log,QT_QPA_PLATFORM=offscreen LEVEL=$(notdir $(@D)) STAGE=$(basename $(@F)) RESULTS_DIR=$(@D) $(OPENROAD) -no_splash -exit flow/picture.tcl)

# Placed and routed pictures of the current build, copied into doc/images
pictures-doc: pictures
	for level in $(LEVELS); do \
	    cp $(BUILD)/$$level/4_place.png doc/images/$${level}_placed.png; \
	    cp $(BUILD)/$$level/final.png doc/images/$${level}_routed.png; \
	done

# ----------------------------------------------------------------------------
# Main targets
# ----------------------------------------------------------------------------
.PHONY: all synth place views gds route route-part pictures pictures-doc bumps model unit gate-fault check check-fault check-route early front ci signoff clean rebuild flat-inputs flat-timing clock-skew flat-fault netsim netsim-part netsim-top netsim-fault xcheck xcheck-fault check-final spare-fault density-map ir-sum equiv handoff handoff-fault

all: gds views

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.def)

views: $(VIEWS)

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.png $(BUILD)/$(level)/final.png)

gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

route: gds

route-part: $(BUILD)/mdet_part/final.gds views

# Sign-off feed points
# The file is committed. Write it again whenever the top's grid changes.
bumps: $(BUILD)/shrike_mdet/3_pdn.def
	$(PYTHON) scripts/bump_map.py $< signoff/shrike_mdet.bumps.toml

model:
	$(PYTHON) model/gen_cases.py

# Unit testbenches
unit:
	@failed=0; \
	for list in tests/unit/*/*.f; do \
	    log=$(BUILD)/unit/$$(basename $$(dirname $$list))_$$(basename $$list .f).log; \
	    mkdir -p $(BUILD)/unit; \
	    if $(call simulate,$$list) > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS  $$list"; \
	    else \
	        echo "FAIL  $$list (see $$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# SRAM clock gates stuck open and stuck closed
# Each run must fail, and every wrapper's own assertion must report the gate.
# $(call gate_stuck,STATE,MESSAGE)
gate_stuck = log=$(BUILD)/unit/gate_stuck_$1.log; status=0; mkdir -p $(BUILD)/unit; \
    $(call simulate,tests/unit/sram/sram.f) +gate_stuck=$1 > $$log 2>&1 || status=$$?; \
    missed=$$(for macro in sram_256x128 sram_64x256 sram_256x64; do \
        grep -q "$$macro: $2" $$log || printf ' %s' $$macro; done); \
    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ -z "$$missed" ]; then \
        echo "PASS  $$log: every gate stuck $1 was reported"; \
    else \
        echo "FAIL  $$log: gate stuck $1 went unreported (exit $$status, no report from:$${missed:- none})"; exit 1; \
    fi

gate-fault:
	@$(call gate_stuck,open,the gate passed a clock edge in an idle cycle)
	@$(call gate_stuck,closed,the gate held back the clock of an access)

# Two lanes and mode changes
# The block's bench runs every case at two lanes, on a copy of the sizing
# package with LANES = 2 and with the cases written for two lanes. Benches of
# their own leave scan mode at every level of the clock pins, and start MBIST
# over traffic at one and at two lanes.
MODES = $(BUILD)/modes
MBIST_AFTER = 100 250 400

# $(call block_files,PACKAGE,BENCH): the block's RTL with PACKAGE in place of
# the sizing package, the bench's models and BENCH
block_files = $(PYTHON) -c 'import json, sys; d = json.load(open("designs/shrike_mdet.json")); \
    print("\n".join([sys.argv[1] if f == "rtl/mdet_size_pkg.sv" else f for f in d["files"]] \
    + [f for f in d["bench"]["files"] if f != "tb/shrike_mdet_tb.sv"] + [sys.argv[2]]))' $1 $2

$(MODES)/size2/mdet_size_pkg.sv: rtl/mdet_size_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = 1;/localparam int LANES = 2;/' $< > $@
	grep -q 'localparam int LANES = 2;' $@

lanes2: $(MODES)/size2/mdet_size_pkg.sv
	@mkdir -p $(MODES)/lanes2
	$(call block_files,$<,tb/shrike_mdet_tb.sv) > $(MODES)/lanes2/files.f
	$(PYTHON) model/gen_cases.py --lanes 2 --out $(MODES)/lanes2/cases > $(MODES)/lanes2/cases.log
	@status=0; count=0; cases=$$(realpath --relative-to=tests/cases $(MODES)/lanes2/cases); \
	runs=$$($(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/shrike_mdet.json"))["bench"]["plusargs"]))'); \
	while read -r arguments; do \
	    count=$$((count + 1)); \
	    log=$(MODES)/lanes2/run$$count.log; \
	    ( $(call bench_passes,$$log,$(call simulate_bench,$(MODES)/lanes2/files.f,shrike_mdet_tb) $${arguments//+test=/+test=$$cases/}) ) || status=1; \
	done <<< "$$runs"; \
	[ $$count -gt 0 ] || { echo "FAIL  no bench run listed"; status=1; }; \
	exit $$status

scan-exit:
	@mkdir -p $(MODES)/scan
	$(call block_files,rtl/mdet_size_pkg.sv,tests/modes/tb_scan_exit.sv) > $(MODES)/scan/files.f
	@$(call bench_passes,$(MODES)/scan/scan_exit.log,$(call simulate_bench,$(MODES)/scan/files.f,tb_scan_exit))

mbist-traffic: $(MODES)/size2/mdet_size_pkg.sv
	@mkdir -p $(MODES)/mbist
	$(call block_files,rtl/mdet_size_pkg.sv,tests/modes/tb_mbist_traffic.sv) > $(MODES)/mbist/files1.f
	$(call block_files,$<,tests/modes/tb_mbist_traffic.sv) > $(MODES)/mbist/files2.f
	$(PYTHON) model/gen_cases.py --out $(MODES)/mbist/cases1 --runs mbist_traffic > $(MODES)/mbist/cases1.log
	$(PYTHON) model/gen_cases.py --lanes 2 --out $(MODES)/mbist/cases2 --runs mbist_traffic > $(MODES)/mbist/cases2.log
	@status=0; \
	for lanes in 1 2; do \
	    for after in $(MBIST_AFTER); do \
	        log=$(MODES)/mbist/lanes$${lanes}_after$$after.log; \
	        ( $(call bench_passes,$$log,$(call simulate_bench,$(MODES)/mbist/files$$lanes.f,tb_mbist_traffic) \
	            +cases=$(MODES)/mbist/cases$$lanes/mbist_traffic +mbist_after=$$after) ) || status=1; \
	    done; \
	done; \
	exit $$status

modes: lanes2 scan-exit mbist-traffic

# Floorplan and scan targets
check: place
	$(PYTHON) scripts/check_floorplan.py mdet_part --build $(BUILD)
	$(PYTHON) scripts/check_floorplan.py shrike_mdet --build $(BUILD)
	$(PYTHON) scripts/bump_map.py --check $(BUILD)/shrike_mdet/3_pdn.def signoff/shrike_mdet.bumps.toml

# Mirrored channel memory macro
check-fault: $(BUILD)/mdet_part/4_place.def
	sed -E '0,/fakeram_256x128 \+ (FIXED|FIRM|PLACED) (\( [0-9-]+ [0-9-]+ \)) N ;/s//fakeram_256x128 + \1 \2 FS ;/' $< > $(BUILD)/mdet_part/fault.def
	! $(PYTHON) scripts/check_floorplan.py mdet_part --build $(BUILD) --placed $(BUILD)/mdet_part/fault.def

# Routed layout checks
check-route: gds
	$(PYTHON) scripts/check_route.py mdet_part --build $(BUILD) --unmatched '$(LAYOUT_UNMATCHED_SDC)'
	$(PYTHON) scripts/check_route.py shrike_mdet --build $(BUILD) --unmatched '$(LAYOUT_UNMATCHED_SDC)'

# Sign-off early checks
early: place views
	$(SIGNOFF) run signoff/mdet_part.toml --early $(BUILD)/mdet_part/4_place.def
	$(SIGNOFF) run signoff/shrike_mdet.toml --early $(BUILD)/shrike_mdet/4_place.def

# Sign-off front checks
FRONT_CHECKS ?= lock,design,bench,coverage,mutants
front:
	$(SIGNOFF) run signoff/mdet_part.toml --only $(FRONT_CHECKS)
	$(SIGNOFF) run signoff/shrike_mdet.toml --only $(FRONT_CHECKS)

# Continuous integration
CI_FRONT_LOG = $(BUILD)/ci_front.log
ci:
	@status=0; mkdir -p $(BUILD); \
	echo "ci: front, beside the flow"; \
	$(MAKE) --no-print-directory front > $(CI_FRONT_LOG) 2>&1 & front=$$!; \
	for step in gds views early check check-fault check-route check-final spare-fault equiv netsim xcheck modes; do \
	    echo "ci: $$step"; \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	wait $$front || { status=1; echo "ci: front failed"; }; \
	cat $(CI_FRONT_LOG); \
	exit $$status

# Whole sign-off
# The top's sign-off starts only after the partition's has ended, because
# its levels check counts the partition's passing run. The IR sum reads both
# reports and runs last.
# The core counts keep memory 4 GB below the machine's 48 GB. The partition
# peaked at 41 GB at -j 12, the top at 32 GB at -j 10 and the own checks at
# 4.5 GB (runs r17 and r21).
SIGNOFF_CORES_PART ?= 8
SIGNOFF_CORES_TOP  ?= 10
SIGNOFF_LOGS        = $(BUILD)/signoff_logs
OWN_CHECKS          = check-final equiv netsim xcheck flat-timing clock-skew

# $(call signoff_level,LEVEL,CORES)
signoff_level = /usr/bin/time -v -o $(SIGNOFF_LOGS)/$1.time \
    $(SIGNOFF) run signoff/$1.toml -D build=$(BUILD) -j $2 --record > $(SIGNOFF_LOGS)/$1.log 2>&1

signoff:
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory route-part || exit 1; \
	echo "signoff: mdet_part, beside the top's flow"; \
	$(call signoff_level,mdet_part,$(SIGNOFF_CORES_PART)) & part=$$!; \
	$(MAKE) --no-print-directory gds $(TOP_RESULTS)/final.gds || status=1; \
	wait $$part || status=1; \
	cat $(SIGNOFF_LOGS)/mdet_part.log; \
	echo "signoff: $(TOP_RUN), beside the own checks"; \
	$(call signoff_level,$(TOP_RUN),$(SIGNOFF_CORES_TOP)) & top=$$!; \
	for step in $(OWN_CHECKS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || { status=1; echo "signoff: $$step failed"; }; \
	    tail -20 $(SIGNOFF_LOGS)/$$step.log; \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP_RUN).log; \
	echo "signoff: ir-sum"; \
	$(MAKE) --no-print-directory ir-sum || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS) unit,$(BUILD)/$(level))

rebuild: clean
	$(MAKE) all

# ----------------------------------------------------------------------------
# Timing across the hierarchy
# ----------------------------------------------------------------------------
# The final files are copied first, because a flow run rewrites them.
# FLAT_INPUTS can name a folder of prepared inputs, which is then not
# refreshed. FLAT_TOP=mdet_part times the partition alone.
FLAT          = $(BUILD)/flat
FLAT_TOP     ?= shrike_mdet
FLAT_LEVELS   = $(sort mdet_part $(FLAT_TOP))
FLAT_MODES   ?= func shift mbist
FLAT_INPUTS  ?= $(FLAT)/inputs
FLAT_OUT     ?= $(FLAT)
FLAT_THREADS ?= 4
FLAT_COPY     = $(if $(filter $(FLAT)/inputs,$(FLAT_INPUTS)),flat-inputs)
FLAT_ENV      = FLAT_INPUTS=$(FLAT_INPUTS) NUM_CORES=$(FLAT_THREADS)

flat-inputs:
	mkdir -p $(FLAT)/inputs
	for level in $(FLAT_LEVELS); do \
	    results=$$(case $$level in mdet_part) echo $(LEVEL_RESULTS_mdet_part);; *) echo $(TOP_RESULTS);; esac); \
	    for kind in v spef; do cp -p $$results/final.$$kind $(FLAT)/inputs/$$level.final.$$kind; done; \
	done

# Flat setup and hold
flat-timing: $(FLAT_COPY)
	@out=$(FLAT_OUT)/$(FLAT_TOP); mkdir -p $$out; status=0; \
	for mode in $(FLAT_MODES); do for corner in SS FF; do \
	    rm -f $$out/$$mode.$$corner.summary; \
	    $(FLAT_ENV) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$$out MODE=$$mode CORNER=$$corner \
	        $(call analyze,flow/flat_timing.tcl) > $$out/$$mode.$$corner.log 2>&1 || { status=1; tail -3 $$out/$$mode.$$corner.log; }; \
	    test -s $$out/$$mode.$$corner.summary || { status=1; echo "flat timing: no result for $$mode $$corner"; }; \
	done; done; \
	{ printf '%-6s %-6s %-6s %-20s %10s %10s %10s %12s\n' mode corner check class endpoints violating 'WNS ps' 'TNS ps'; \
	  for mode in $(FLAT_MODES); do cat $$out/$$mode.SS.summary $$out/$$mode.FF.summary 2>/dev/null || true; done; } | tee $$out/timing_summary.txt; \
	exit $$status

# Clock latency and skew
clock-skew: $(FLAT_COPY)
	@status=0; \
	for level in $(FLAT_LEVELS); do for corner in SS FF; do \
	    out=$(FLAT_OUT)/$$level; mkdir -p $$out; rm -f $$out/skew.$$corner.summary; \
	    $(FLAT_ENV) FLAT_TOP=$$level FLAT_OUT=$$out MODE=func CORNER=$$corner \
	        $(call analyze,flow/clock_skew.tcl) > $$out/skew.$$corner.log 2>&1 || { status=1; tail -3 $$out/skew.$$corner.log; }; \
	    test -s $$out/skew.$$corner.summary || { status=1; echo "clock skew: no result for $$level $$corner"; }; \
	done; done; \
	for level in $(FLAT_LEVELS); do cat $(FLAT_OUT)/$$level/skew.SS.summary $(FLAT_OUT)/$$level/skew.FF.summary 2>/dev/null || true; done \
	    | tee $(FLAT_OUT)/skew_summary.txt; \
	exit $$status

# Fault tests of flat timing
# Flat hold at FF must fail with eight delay cells between the partition's
# clock port and its tree's root buffer. The clock check must fail with that
# buffer cut from the port.
FLAT_FAULT = $(FLAT)/fault

flat-fault: $(FLAT_COPY)
	mkdir -p $(FLAT_FAULT)/late $(FLAT_FAULT)/open
	for dir in late open; do \
	    for file in $(FLAT_LEVELS:%=%.final.spef) $(filter-out mdet_part.final.v,$(FLAT_LEVELS:%=%.final.v)); do \
	        ln -sf $(abspath $(FLAT_INPUTS))/$$file $(FLAT_FAULT)/$$dir/$$file; \
	    done; \
	done
	awk -v cells=8 '/\.A\(clk\)/ { sub(/\.A\(clk\)/, ".A(fault_late)") } \
	    /^endmodule/ { net = "clk"; for (i = 1; i <= cells; i++) { out = (i == cells) ? "fault_late" : "fault_net" i; \
	        print " wire " out ";"; print " HB4xp67_ASAP7_75t_R fault_delay" i " (.A(" net "), .Y(" out "));"; net = out } } \
	    { print }' $(FLAT_INPUTS)/mdet_part.final.v > $(FLAT_FAULT)/late/mdet_part.final.v
	sed -E 's/\.A\(clk\)/.A()/' $(FLAT_INPUTS)/mdet_part.final.v > $(FLAT_FAULT)/open/mdet_part.final.v
	! $(MAKE) --no-print-directory flat-timing FLAT_INPUTS=$(FLAT_FAULT)/late FLAT_OUT=$(FLAT_FAULT)/late FLAT_MODES=func
	grep -q '^result: FAIL' $(FLAT_FAULT)/late/$(FLAT_TOP)/func.FF.rpt
	! $(MAKE) --no-print-directory clock-skew FLAT_INPUTS=$(FLAT_FAULT)/open FLAT_OUT=$(FLAT_FAULT)/open
	grep -q 'clock pins without a clock' $(FLAT_FAULT)/open/$(FLAT_TOP)/skew.SS.rpt

# ----------------------------------------------------------------------------
# Netlist simulation and reset check
# ----------------------------------------------------------------------------
# The simulator reads copies of the final netlists, because a flow run
# rewrites them.
NETSIM          = $(BUILD)/netsim
NETSIM_TIMEOUT ?= 600
NETSIM_ARGS    ?=
XCHECK_ARGS    ?=
PART_NETLIST   ?= $(BUILD)/mdet_part/final.v
TOP_NETLIST    ?= $(TOP_RESULTS)/final.v
CELL_DIR        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_DIR)/empty.v
MACRO_MODELS    = $(addprefix tests/models/,fakeram_256x128.v fakeram7_64x256.v fakeram_256x64.v)
NETSIM_BENCH    = tb/mdet_fault_pkg.sv $(MACRO_MODELS) tb/netlist/scan_check.sv

# Passing bench run
# $(call bench_passes,LOG,COMMAND)
bench_passes = status=0; \
    timeout $(NETSIM_TIMEOUT) /usr/bin/time -f 'time: %e s, peak %M kB' $2 > $1 2>&1 || status=$$?; \
    grep -E '^(scan chain|scan [a-z_]+:|MBIST [a-z ]+:|xcheck: [0-9]|time:)' $1 || true; \
    if [ $$status -eq 124 ]; then echo "FAIL  $1: time-out after $(NETSIM_TIMEOUT) s"; exit 1; fi; \
    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $1; then echo "FAIL  $1 (exit $$status)"; exit 1; fi; \
    echo "PASS  $1"

# Bench failing as required
# $(call bench_fails,LOG,MESSAGE,COMMAND)
bench_fails = status=0; \
    timeout $(NETSIM_TIMEOUT) $3 > $1 2>&1 || status=$$?; \
    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx 'BENCH FAIL' $1 && grep -qE '$2' $1; then \
        echo "PASS  $1: the bench failed as it must"; \
    else \
        echo "FAIL  $1: the bench did not fail (exit $$status)"; exit 1; \
    fi

# $(call netsim_copy,NETLIST,COPY)
netsim_copy = test -f $1 || { echo "FAIL  netsim: no netlist $1"; exit 1; }; mkdir -p $(dir $2); cp $1 $2

$(NETSIM)/cell_variants.v: scripts/cell_variants.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_variants.py --out $@ $(CELL_MODELS)

netsim-part: $(NETSIM)/cell_variants.v
	$(call netsim_copy,$(PART_NETLIST),$(NETSIM)/mdet_part/mdet_part.v)
	$(PYTHON) scripts/scan_trace.py --netlist $(NETSIM)/mdet_part/mdet_part.v --top mdet_part --chains 4 \
	    --out $(NETSIM)/mdet_part/chains.f
	printf '%s\n' $(CELL_MODELS) $< $(NETSIM_BENCH) $(NETSIM)/mdet_part/mdet_part.v tb/netlist/part_netsim_tb.sv \
	    > $(NETSIM)/mdet_part/files.f
	@$(call bench_passes,$(NETSIM)/mdet_part/netsim.log,$(call simulate_netlist,$(NETSIM)/mdet_part/files.f,part_netsim_tb,$(NETSIM)/mdet_part/chains.f) $(NETSIM_ARGS))

netsim-top: $(NETSIM)/cell_variants.v
	$(call netsim_copy,$(PART_NETLIST),$(NETSIM)/shrike_mdet/mdet_part.v)
	$(call netsim_copy,$(TOP_NETLIST),$(NETSIM)/shrike_mdet/shrike_mdet.v)
	$(PYTHON) scripts/scan_trace.py --netlist $(NETSIM)/shrike_mdet/shrike_mdet.v --top shrike_mdet --chains 16 \
	    --partition $(NETSIM)/shrike_mdet/mdet_part.v mdet_part 4 --out $(NETSIM)/shrike_mdet/chains.f
	printf '%s\n' $(CELL_MODELS) $< $(NETSIM_BENCH) $(NETSIM)/shrike_mdet/mdet_part.v \
	    $(NETSIM)/shrike_mdet/shrike_mdet.v tb/netlist/top_netsim_tb.sv > $(NETSIM)/shrike_mdet/files.f
	@$(call bench_passes,$(NETSIM)/shrike_mdet/netsim.log,$(call simulate_netlist,$(NETSIM)/shrike_mdet/files.f,top_netsim_tb,$(NETSIM)/shrike_mdet/chains.f) $(NETSIM_ARGS))

# Both levels
netsim:
	@status=0; \
	for level in part top; do $(MAKE) --no-print-directory netsim-$$level || status=1; done; \
	exit $$status

# Tied scan input and stuck cell
netsim-fault: netsim-part
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(NETSIM)/mdet_part/mdet_part.v > $(NETSIM)/mdet_part/broken.v
	sed 's|$(NETSIM)/mdet_part/mdet_part.v|$(NETSIM)/mdet_part/broken.v|' $(NETSIM)/mdet_part/files.f \
	    > $(NETSIM)/mdet_part/broken.f
	@$(call bench_fails,$(NETSIM)/mdet_part/broken_chain.log,scan: chain [0-9]+ failed,$(call simulate_netlist,$(NETSIM)/mdet_part/broken.f,part_netsim_tb,$(NETSIM)/mdet_part/chains.f))
	@$(call bench_fails,$(NETSIM)/mdet_part/stuck_cell.log,MBIST clean: FAIL,$(call simulate_netlist,$(NETSIM)/mdet_part/files.f,part_netsim_tb,$(NETSIM)/mdet_part/chains.f) +fault_in_clean_pass)

# Reset check on the top's RTL
xcheck:
	mkdir -p $(NETSIM)/xcheck
	printf '%s\n' tb/mdet_fault_pkg.sv tests/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) \
	    $$(cat $(TOP_RESULTS)/rtl.f) tb/netlist/top_xcheck_tb.sv > $(NETSIM)/xcheck/files.f
	@$(call bench_passes,$(NETSIM)/xcheck/xcheck.log,$(call simulate_xcheck,$(NETSIM)/xcheck/files.f,top_xcheck_tb) $(XCHECK_ARGS))

# Unknown forced onto mbist_done
xcheck-fault: xcheck
	@$(call bench_fails,$(NETSIM)/xcheck/forced_x.log,control output unknown,$(call simulate_xcheck,$(NETSIM)/xcheck/files.f,top_xcheck_tb) +force_x=mbist_done)

# ----------------------------------------------------------------------------
# Final-layout targets
# ----------------------------------------------------------------------------
# Static IR drop of the top's grid
# Each partition's current is drawn over its supply pins, as its own sign-off
# IR run found it.
PLATFORM_LEF   = $(FLOW_HOME)/platforms/asap7/lef
IR_SIGNOFF    ?= build/signoff
IR_GRID       ?= $(BUILD)/ir_grid
IR_SUM_OUT    ?= $(BUILD)/checks
IR_GRID_LEFS   = $(filter-out %/asap7_tech_1x_201209.lef,$(wildcard $(PLATFORM_LEF)/*.lef)) $(PARTITION_VIEWS)/mdet_part.lef
ir_grid = $(PYTHON) scripts/ir_grid.py --def $(TOP_RESULTS)/final.def \
    --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(IR_GRID_LEFS)) \
    --power $(IR_SIGNOFF)/$(TOP_RUN)/power/instances.tsv --part-run $(IR_SIGNOFF)/mdet_part \
    --bumps signoff/shrike_mdet.bumps.toml --limits signoff/shrike_mdet.limits.toml
.PHONY: ir-grid ir-grid-agree ir-grid-fault

ir-grid:
	mkdir -p $(IR_GRID)
	rm -f $(IR_GRID)/pins/summary.json
	$(ir_grid) --partitions pins --out $(IR_GRID)/pins | tee $(IR_GRID)/pins.txt

# Agreement with the sign-off check
# The figure of ir-grid is used only when both of these cases agree:
#   partitions drawing nothing, against the top's --only ir run in IR_GRID_OWN_RUN
#   each partition's whole current at the check's node, against the top's whole run
IR_GRID_OWN_RUN ?=
ir-grid-agree:
	@test -n "$(IR_GRID_OWN_RUN)" || { echo "FAIL  ir-grid-agree: name the top's --only ir run in IR_GRID_OWN_RUN"; exit 1; }
	@status=0; mkdir -p $(IR_GRID); \
	$(ir_grid) --partitions none --out $(IR_GRID)/none --agree $(IR_GRID_OWN_RUN)/report.json \
	    --compare $(IR_GRID_OWN_RUN) | tee $(IR_GRID)/none.txt || status=1; \
	$(ir_grid) --partitions centre --out $(IR_GRID)/centre --agree $(IR_SIGNOFF)/$(TOP_RUN)/report.json \
	    --compare $(IR_SIGNOFF)/$(TOP_RUN) | tee $(IR_GRID)/centre.txt || status=1; \
	exit $$status

# M8 straps cut over u_part3
# The check must fail on its limit when the M8 straps over u_part3 are cut
# back to its outline. M9 stays, because the bumps over the partition feed it.
IR_GRID_FAULT_BOX = 349.44,0,666.91,159.57
ir-grid-fault:
	@mkdir -p $(IR_GRID); \
	$(ir_grid) --partitions pins --out $(IR_GRID)/fault --remove M8:$(IR_GRID_FAULT_BOX) > $(IR_GRID)/fault.txt 2>&1 || true; \
	grep -E "worst|left out|IR GRID|FAIL  " $(IR_GRID)/fault.txt; \
	if grep -q "^IR GRID FAIL" $(IR_GRID)/fault.txt && grep -qE "^(VDD|VSS)  worst .*  FAIL$$" $(IR_GRID)/fault.txt; then \
	    echo "PASS  ir-grid-fault: the check failed on its limit without the M8 straps over u_part3"; \
	else \
	    echo "FAIL  ir-grid-fault: the check did not fail on its limit without the M8 straps over u_part3"; exit 1; \
	fi

# Top drop maps from ir-grid
IR_TOP_LIMIT = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/shrike_mdet.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
.PHONY: ir-grid-maps
ir-grid-maps:
	$(foreach rail,VDD VSS,$(PYTHON) scripts/ir_map.py drop $(IR_GRID)/pins/$(rail).voltage.csv $(IR_GRID)/ir_grid_$(rail).png \
	    --bin 2 --def $(TOP_RESULTS)/final.def --limit $(IR_TOP_LIMIT) --bumps signoff/shrike_mdet.bumps.toml;)

# IR drop of both levels, summed
# A top share missed in ir-grid fails the target only after the sum is shown.
ir-sum:
	@status=0; mkdir -p $(IR_SUM_OUT); \
	$(MAKE) --no-print-directory ir-grid || status=1; \
	$(PYTHON) scripts/ir_sum.py --partition $(IR_SIGNOFF)/mdet_part/report.json \
	    --top $(IR_SIGNOFF)/$(TOP_RUN)/report.json --grid $(IR_GRID)/pins/summary.json | tee $(IR_SUM_OUT)/ir_sum.txt || status=1; \
	exit $$status

# Workload power by unit
# POWER_RUN_<level> names another power run; POWER_UNITS_OTHER, a build folder
# to compare with (its signoff/<level>/power/instances.tsv and <level>/final.v).
# The report's power_mw counts power.macro_mw and each partition copy's own run.
POWER_UNITS_OUT       ?= $(BUILD)/power_units
POWER_RUN_mdet_part   ?= $(BUILD)/signoff/mdet_part
POWER_RUN_shrike_mdet ?= $(BUILD)/signoff/$(TOP_RUN)
POWER_NET_mdet_part   ?= $(BUILD)/mdet_part/final.v
POWER_NET_shrike_mdet ?= $(TOP_RESULTS)/final.v
POWER_UNITS_OTHER     ?=
POWER_BLOCKS_shrike_mdet = --block mdet_part=$(POWER_RUN_mdet_part)/report.json
power_units = $(PYTHON) scripts/power_units.py
.PHONY: power-units power-units-fault
power-units:
	@status=0; mkdir -p $(POWER_UNITS_OUT); \
	$(foreach level,$(LEVELS),$(power_units) $(POWER_RUN_$(level))/power/instances.tsv $(POWER_NET_$(level)) \
	    --report $(POWER_RUN_$(level))/report.json --limits signoff/$(level).limits.toml $(POWER_BLOCKS_$(level)) \
	    $(if $(POWER_UNITS_OTHER),--compare $(POWER_UNITS_OTHER)/signoff/$(level)/power/instances.tsv $(POWER_UNITS_OTHER)/$(level)/final.v) \
	    | tee $(POWER_UNITS_OUT)/$(level).rst || status=1;) \
	exit $$status

# One power figure of the partition's table made unreadable: the script must fail on it.
power-units-fault:
	@mkdir -p $(POWER_UNITS_OUT)
	awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$6 > 0 { $$6 = "n/a"; done = 1 } 1' \
	    $(POWER_RUN_mdet_part)/power/instances.tsv > $(POWER_UNITS_OUT)/fault_instances.tsv
	! $(power_units) $(POWER_UNITS_OUT)/fault_instances.tsv $(POWER_NET_mdet_part) > /dev/null 2> $(POWER_UNITS_OUT)/fault.txt
	grep "fault_instances.tsv:[0-9]*: not an instance, a cell and 4 numbers" $(POWER_UNITS_OUT)/fault.txt

# Drop maps and bump map
# ir-maps-doc copies the maps into doc/images, and the document must name the
# run that made them.
IR_MAPS              = $(BUILD)/ir_maps
IR_MAP_LEVELS       ?= $(LEVELS)
IR_RUN_mdet_part    ?= build/signoff/mdet_part
IR_RUN_shrike_mdet  ?= build/signoff/$(TOP_RUN)
IR_BIN_mdet_part     = 1
IR_BIN_shrike_mdet   = 2
IR_BUMPS_shrike_mdet = --bumps signoff/shrike_mdet.bumps.toml
IR_DOC_MAPS         ?= ir_mdet_part_VDD ir_mdet_part_VSS bump_map
ir_map_drop = $(PYTHON) scripts/ir_map.py drop $(IR_RUN_$1)/ir/$2.voltage.csv $(IR_MAPS)/ir_$1_$2.png --bin $(IR_BIN_$1) $(IR_BUMPS_$1)
.PHONY: ir-maps ir-maps-doc

ir-maps:
	mkdir -p $(IR_MAPS)
	$(foreach level,$(IR_MAP_LEVELS),$(foreach rail,VDD VSS,$(call ir_map_drop,$(level),$(rail));))
	$(PYTHON) scripts/ir_map.py bumps signoff/shrike_mdet.bumps.toml $(IR_MAPS)/bump_map.png

ir-maps-doc: ir-maps ir-grid-maps ir-report-build
	cp $(foreach map,$(IR_DOC_MAPS),$(IR_MAPS)/$(map).png) doc/images/
	cp $(IR_GRID)/ir_grid_VDD.png $(IR_GRID)/ir_grid_VSS.png doc/images/
	@echo "doc/images: $(IR_DOC_MAPS) from $(IR_RUN_mdet_part), ir_grid_VDD ir_grid_VSS from $(IR_GRID)/pins"

# Build named in the IR report
# The report's field of each level takes the sha256 of the build's final DEF,
# and only when the level's IR run read that DEF and the report's table of
# worst drops gives the figures of the build's runs. The hand-off compares
# the fields with the build that it packages.
ir_run_def = $(PYTHON) -c 'import json, sys; print(*[digest for name, digest in json.load(open(sys.argv[1]))["inputs"].items() \
    if name.endswith(sys.argv[2])])' $(IR_RUN_$1)/report.json /$(notdir $(LEVEL_RESULTS_$1))/final.def
.PHONY: ir-report-build

ir-report-build:
	@$(PYTHON) scripts/ir_report_check.py $(IR_REPORT) --part-run $(IR_RUN_mdet_part) --top-run $(IR_RUN_shrike_mdet) \
	    --grid $(IR_GRID)/pins/summary.json
	@$(foreach level,$(LEVELS),\
	    sum=$$(sha256sum < $(LEVEL_RESULTS_$(level))/final.def | cut -d' ' -f1); \
	    test "$$($(call ir_run_def,$(level)))" = "$$sum" || \
	        { echo "FAIL  ir-report-build: $(IR_RUN_$(level)) did not read $(LEVEL_RESULTS_$(level))/final.def"; exit 1; }; \
	    sed -i "s/^:$(level): .*/:$(level): $$sum/" $(IR_REPORT); \
	    grep -qx ":$(level): $$sum" $(IR_REPORT) || \
	        { echo "FAIL  ir-report-build: $(IR_REPORT) has no field :$(level):"; exit 1; };)
	@grep -E '^:[a-z_]+: [0-9a-f]{64}$$' $(IR_REPORT)

# Utilization, channels and SLVT share; spare cells of each level
# SPARE_DEF_<level> names another DEF than the level's final.def. Every check
# runs before the target fails.
SPARE_DEF_shrike_mdet ?= $(TOP_RESULTS)/final.def
spare_check = $(PYTHON) scripts/spare_check.py $1 --build $(BUILD) $(if $(SPARE_DEF_$1),--def $(SPARE_DEF_$1))
check-final:
	@status=0; mkdir -p $(BUILD)/checks; \
	$(PYTHON) scripts/check_final.py --build $(BUILD) --top-def $(TOP_RESULTS)/final.def | tee $(BUILD)/checks/final_targets.txt || status=1; \
	$(foreach level,$(LEVELS),$(call spare_check,$(level)) 2>&1 | tee $(BUILD)/checks/spares_$(level).txt || status=1;) \
	exit $$status

# Spare faults of the partition
# Without the modules nearest the worst site, every module at that distance,
# the check must fail on the reach. With a spare flop's scan input cut from
# its net, it must fail on the flops.
SPARE_FAULT = $(BUILD)/checks/spare_fault
SPARE_FAULT_DEF = $(or $(SPARE_DEF_mdet_part),$(BUILD)/mdet_part/final.def)
spare-fault:
	mkdir -p $(SPARE_FAULT)
	$(call spare_check,mdet_part) --nearest-worst > $(SPARE_FAULT)/nearest.txt
	awk 'NR == FNR { drop[$$1 "_"]; next } /^COMPONENTS /{ c = 1 } /^END COMPONENTS/{ c = 0 } \
	    c && $$1 == "-" { for (p in drop) if (index($$2, p) == 1) next } 1' \
	    $(SPARE_FAULT)/nearest.txt $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/far.def
	! $(PYTHON) scripts/spare_check.py mdet_part --build $(BUILD) --def $(SPARE_FAULT)/far.def > $(SPARE_FAULT)/far.txt 2>&1
	grep '^FAIL  reach ' $(SPARE_FAULT)/far.txt
	sed -E '0,/ \( spare_[a-z0-9_]+_flop_[0-9]+ SI \)/s///' $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/open_si.def
	! $(PYTHON) scripts/spare_check.py mdet_part --build $(BUILD) --def $(SPARE_FAULT)/open_si.def > $(SPARE_FAULT)/open_si.txt 2>&1
	grep '^FAIL  flops connected .*/SI' $(SPARE_FAULT)/open_si.txt

# Placement density of each level in 10 um bins, and with DENSITY_OTHER
# (another build folder on the same outlines) the difference bin by bin,
# drawn into build/checks/density_LEVEL.png
DENSITY_OTHER ?=
density-map:
	@mkdir -p $(BUILD)/checks
	$(foreach level,$(LEVELS),$(PYTHON) scripts/density_map.py $(level) $(BUILD)/$(level)/4_place.def --build $(BUILD) \
	    $(if $(DENSITY_OTHER),--compare $(DENSITY_OTHER)/$(level)/4_place.def) --png $(BUILD)/checks/density_$(level).png \
	    > $(BUILD)/checks/density_$(level).txt && cat $(BUILD)/checks/density_$(level).txt &&) true

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The target reads the current build and starts no flow stage. Anything but
# a proof fails.
equiv:
	@status=0; \
	$(foreach level,$(LEVELS),$(call equivalence,$(level),$(BUILD)/equiv/$(level),$(BLACK_BOXES_$(level))) || status=1; ) \
	exit $$status
