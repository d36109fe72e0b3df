# ============================================================================
# handoff.mk : hand-off views of the block and its model check
# ============================================================================

# ----------------------------------------------------------------------------
# Folders and settings
# ----------------------------------------------------------------------------
HANDOFF          = $(BUILD)/handoff
HANDOFF_WORK     = $(BUILD)/handoff_work
HANDOFF_MODES    = func shift mbist
HANDOFF_CORNERS  = ss tt ff
HANDOFF_THREADS ?= 4
IR_REPORT       ?= doc/ir_report.rst
RC_RULES         = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# A model may differ from flat timing by at most the hold uncertainty of the
# block's SDC, the smallest margin that its constraints hold back.
MODEL_TOLERANCE ?= 8

# The reset pins' bound that the integration notes give the SoC, in ps
SOC_RESET_BOUND ?= 803

HANDOFF_CASES  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_MODELS = $(HANDOFF_CASES:%=$(HANDOFF)/shrike_mdet_%.lib)
HANDOFF_FILES  = $(addprefix $(HANDOFF)/,shrike_mdet.gds shrike_mdet.lef shrike_mdet.v mdet_part.v \
                     shrike_mdet.spef mdet_part.spef $(HANDOFF_MODES:%=shrike_mdet.%.sdc) \
                     shrike_mdet.bumps.txt ir_report.rst) $(HANDOFF_MODELS)
HANDOFF_INPUTS = $(foreach level,mdet_part shrike_mdet,$(foreach kind,v spef,$(HANDOFF_WORK)/inputs/$(level).final.$(kind)))
HANDOFF_CHECKS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/check/$(case).flat.txt $(HANDOFF_WORK)/check/$(case).model.txt)
HANDOFF_SDC    = $(HANDOFF_MODES:%=constraints/shrike_mdet.%.sdc)
FLAT_LOADING   = flow/flat_load.tcl flow/settings.tcl
HANDOFF_ENV    = FLAT_TOP=shrike_mdet FLAT_INPUTS=$(HANDOFF_WORK)/inputs HANDOFF=$(HANDOFF) \
                 HANDOFF_WORK=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS)

# Mode and corner of a case (func_ss)
case_mode   = $(word 1,$(subst _, ,$1))
case_corner = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(word 2,$(subst _, ,$1)))))

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------
# The top's final GDS already holds the partitions' own. Its tree alone is
# delivered, without the unused library cells that the merge leaves beside it.
$(HANDOFF)/shrike_mdet.gds: $(TOP_RESULTS)/final.gds scripts/handoff_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_gds.py --block mdet_part $< $@

# The final stage writes the netlist and SPEF beside its database. The kit's
# extraction rules hold one RC model, which the flow reads for every corner,
# so one SPEF of each level serves SS, TT and FF alike.
define handoff_level
$$(HANDOFF)/$1.v: $$(LEVEL_RESULTS_$1)/final.odb
	mkdir -p $$(@D)
	cp $$(LEVEL_RESULTS_$1)/final.v $$@

$$(HANDOFF)/$1.spef: $$(LEVEL_RESULTS_$1)/final.odb $$(RC_RULES)
	test "$$$$(grep -c '^DensityModel' $$(RC_RULES))" = 1 || \
	    { echo "handoff: $$(RC_RULES) holds several RC models, so each corner needs a SPEF of its own"; exit 1; }
	mkdir -p $$(@D)
	cp $$(LEVEL_RESULTS_$1)/final.spef $$@
endef
$(foreach level,mdet_part shrike_mdet,$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Abstract, bumps and IR report
# ----------------------------------------------------------------------------
$(HANDOFF)/shrike_mdet.bumps.txt: signoff/shrike_mdet.bumps.toml scripts/bump_table.py
	mkdir -p $(@D)
	$(PYTHON) scripts/bump_table.py $< $@

$(HANDOFF)/shrike_mdet.lef: $(TOP_RESULTS)/final.odb $(HANDOFF)/shrike_mdet.bumps.txt flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call logged,$(HANDOFF_WORK)/lef.log,RESULTS_DIR=$(TOP_RESULTS) HANDOFF=$(HANDOFF) $(call layout,flow/handoff_lef.tcl))

# The IR report comes with the grid's sign-off record, and its figures with
# it. Without the report the hand-off is incomplete, and the target stops here.
# The report must name the final DEFs of the build that it is delivered with,
# and its table must give that build's figures: a new build can repeat the
# DEFs of the one that the report was written for.
# The DEFs are read in the recipe and the rule runs every time, because their
# own rule would start the flow.
$(HANDOFF)/ir_report.rst: $(IR_REPORT) FORCE
	rm -f $@
	@$(foreach level,mdet_part shrike_mdet,\
	    built=$$(sha256sum < $(LEVEL_RESULTS_$(level))/final.def | cut -d' ' -f1); \
	    named=$$(sed -n 's/^:$(level): *//p' $<); \
	    test "$$named" = "$$built" || { echo "handoff: $< is not of this build:" \
	        "$(level) final.def $${named:-not named} in the report, $$built in $(BUILD)"; exit 1; };)
	$(PYTHON) scripts/ir_report_check.py $< --part-run $(IR_RUN_mdet_part) --top-run $(IR_RUN_shrike_mdet) \
	    --grid $(IR_GRID)/pins/summary.json
	mkdir -p $(@D)
	cp $< $@
	for figure in $$(sed -n 's/^\.\. \(figure\|image\):: *//p' $<); do \
	    mkdir -p $(@D)/$$(dirname $$figure); \
	    cp $(dir $<)$$figure $(@D)/$$figure; \
	done

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------
# The timing sessions read the delivered netlists and SPEF, under the names
# that the flat loading expects.
$(HANDOFF_WORK)/inputs/%.final.v: $(HANDOFF)/%.v
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

$(HANDOFF_WORK)/inputs/%.final.spef: $(HANDOFF)/%.spef
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

# Timing model per mode and corner
# The SS session also writes the mode's SDC.
$(HANDOFF)/shrike_mdet_%.lib: $(HANDOFF_INPUTS) flow/handoff_model.tcl $(FLAT_LOADING) $(HANDOFF_SDC)
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call logged,$(HANDOFF_WORK)/model_$*.log,$(HANDOFF_ENV) MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	    $(call layout,flow/handoff_model.tcl))

$(HANDOFF)/shrike_mdet.%.sdc: $(HANDOFF)/shrike_mdet_%_ss.lib
	@test -f $@

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------
# Port slack, flat and on the model
$(HANDOFF_WORK)/check/%.flat.txt: $(HANDOFF_INPUTS) flow/handoff_check.tcl $(FLAT_LOADING) $(HANDOFF_SDC)
	mkdir -p $(@D)
	$(call logged,$(@D)/$*.flat.log,$(HANDOFF_ENV) SIDE=flat MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	    CHECK_OUT=$@ $(call layout,flow/handoff_check.tcl))

$(HANDOFF_WORK)/check/%.model.txt: $(HANDOFF)/shrike_mdet_%.lib $(HANDOFF)/shrike_mdet.v flow/handoff_check.tcl flow/settings.tcl $(HANDOFF_SDC)
	mkdir -p $(@D)
	$(call logged,$(@D)/$*.model.log,$(HANDOFF_ENV) SIDE=model MODEL=$< MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
	    CHECK_OUT=$@ $(call layout,flow/handoff_check.tcl))

# Hand-off verdicts
# The verdicts are not files of make's, so a failing model still leaves the
# whole hand-off and its tables to read.
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/model_check.py scripts/soc_bound.py
	status=0; \
	$(PYTHON) scripts/soc_bound.py --cases $(HANDOFF_CASES) --flat $(HANDOFF_WORK)/check --model $(HANDOFF_WORK)/check \
	    --stated $(SOC_RESET_BOUND) --out $(HANDOFF)/soc_bound.txt || status=1; \
	$(PYTHON) scripts/model_check.py --cases $(HANDOFF_CASES) --flat $(HANDOFF_WORK)/check --model $(HANDOFF_WORK)/check \
	    --tolerance $(MODEL_TOLERANCE) --out $(HANDOFF)/model_check.txt \
	    --build "$(abspath $(BUILD)), top database of $$(date -u -r $(TOP_RESULTS)/final.odb '+%Y-%m-%d %H:%M UTC')" || status=1; \
	exit $$status

# Fault tests of the model check
# The check must fail on the functional SS model with the late clock-to-output
# arc of llr_valid made 50 ps faster, where the true model's row passes. That
# row is checked alone, because other rows of the true model may fail. The SoC
# bound must fail when the SoC is given the block's own 1418 ps.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_WORK)/check/func_ss.flat.txt $(HANDOFF_WORK)/check/func_ss.model.txt scripts/model_check.py \
               scripts/soc_bound.py
	mkdir -p $(HANDOFF_FAULT)
	awk -v port=llr_valid -v shift=-50 ' \
	    /^ *pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
	    /timing\(\)/ { early = 0 } \
	    /sdf_cond/ { early = 1 } \
	    inside && !early && /cell_(rise|fall)\(/ { table = 1 } \
	    table && /"/ { rest = $$0; line = ""; \
	        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	            line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + shift); rest = substr(rest, RSTART + RLENGTH) } \
	        $$0 = line rest; edited++ } \
	    table && /}/ { table = 0 } \
	    { print } \
	    END { if (!edited) { print "fault: no arc of " port " edited" > "/dev/stderr"; exit 1 } }' \
	    $(HANDOFF)/shrike_mdet_func_ss.lib > $(HANDOFF_FAULT)/shrike_mdet_func_ss.lib
	$(call logged,$(HANDOFF_FAULT)/func_ss.model.log,$(HANDOFF_ENV) SIDE=model MODEL=$(HANDOFF_FAULT)/shrike_mdet_func_ss.lib \
	    MODE=func CORNER=SS CHECK_OUT=$(HANDOFF_FAULT)/func_ss.model.txt $(call layout,flow/handoff_check.tcl))
	$(PYTHON) scripts/model_check.py --cases func_ss --flat $(HANDOFF_WORK)/check --model $(HANDOFF_WORK)/check \
	    --tolerance $(MODEL_TOLERANCE) --out $(HANDOFF_FAULT)/true_model_check.txt > /dev/null || true
	grep -Eq '^func +ss +llr_valid +clk +inside +setup .* ok' $(HANDOFF_FAULT)/true_model_check.txt
	! $(PYTHON) scripts/model_check.py --cases func_ss --flat $(HANDOFF_WORK)/check --model $(HANDOFF_FAULT) \
	    --tolerance $(MODEL_TOLERANCE) --out $(HANDOFF_FAULT)/model_check.txt
	grep -m1 -E '^func +ss +llr_valid +clk +inside +setup .* FAIL' $(HANDOFF_FAULT)/model_check.txt
	! $(PYTHON) scripts/soc_bound.py --cases func_ss --flat $(HANDOFF_WORK)/check --model $(HANDOFF_WORK)/check \
	    --stated 1418 --out $(HANDOFF_FAULT)/soc_bound.txt
	grep -m1 -E '^result: FAIL' $(HANDOFF_FAULT)/soc_bound.txt

# Fault tests of the IR report
# The true report must pass, and the rule must stop on a copy whose partition
# field names another build, with its last digit changed, and on one without it.
.PHONY: handoff-ir-fault
handoff-ir-fault: $(HANDOFF)/ir_report.rst
	mkdir -p $(HANDOFF_FAULT)
	sed -E '/^:mdet_part: /{s/0$$/1/;t;s/[0-9a-f]$$/0/}' $(IR_REPORT) > $(HANDOFF_FAULT)/ir_other.rst
	sed '/^:mdet_part: /d' $(IR_REPORT) > $(HANDOFF_FAULT)/ir_unnamed.rst
	@$(foreach case,other unnamed,\
	    if $(MAKE) --no-print-directory IR_REPORT=$(HANDOFF_FAULT)/ir_$(case).rst HANDOFF=$(HANDOFF_FAULT)/$(case) \
	        $(HANDOFF_FAULT)/$(case)/ir_report.rst > $(HANDOFF_FAULT)/ir_$(case).log 2>&1; then \
	        echo "FAIL  handoff-ir-fault: the report in ir_$(case).rst was delivered"; exit 1; fi; \
	    grep "is not of this build: mdet_part final.def" $(HANDOFF_FAULT)/ir_$(case).log || \
	        { echo "FAIL  handoff-ir-fault: ir_$(case).rst stopped on something else, see ir_$(case).log"; exit 1; }; \
	    test ! -e $(HANDOFF_FAULT)/$(case)/ir_report.rst;)
	sed -E '0,/^VDD    partition          [0-9]/s/^(VDD    partition          )[0-9]/\19/' $(IR_REPORT) > $(HANDOFF_FAULT)/ir_figure.rst
	@if $(MAKE) --no-print-directory IR_REPORT=$(HANDOFF_FAULT)/ir_figure.rst ir-report-build > $(HANDOFF_FAULT)/ir_figure.log 2>&1; then \
	    echo "FAIL  handoff-ir-fault: a report with another figure was named after the build"; exit 1; fi; \
	grep "FAIL  ir-report: VDD partition reads" $(HANDOFF_FAULT)/ir_figure.log || \
	    { echo "FAIL  handoff-ir-fault: ir_figure.rst stopped on something else, see ir_figure.log"; exit 1; }
	@echo "PASS  handoff-ir-fault: the hand-off stopped on a report of another build and on one naming none, and no build was named in a report with another figure"
