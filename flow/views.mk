# =============================================================================
# views.mk
# Hand-off views of the final chip at both speed grades
# =============================================================================

VIEWS     := $(BUILD)/views
VIEWS_LOG := $(BUILD)/views_log

VIEWS_DATABASE   ?= $(FINAL)/teesta_acq.odb
VIEWS_GDS        ?= $(FINAL)/teesta_acq.gds
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

# Grades by their sign-off configurations
VIEW_GRADES  := teesta_acq teesta_acq_145
VIEW_MODES   := func scan
VIEW_CORNERS := slow typical fast

# Extraction corners by the sign-off's names
extraction_slow    := slow_1p08V_125C
extraction_typical := typ_1p20V_25C
extraction_fast    := fast_1p32V_m40C

VIEW_SPEF     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/teesta_acq_$(extraction_$(corner)).spef)
VIEW_SDC      := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(grade)_$(mode).sdc))
VIEW_LIBERTY  := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                     $(VIEWS)/$(grade)_$(mode)_$(extraction_$(corner)).lib)))
VIEW_PHYSICAL := $(VIEWS)/teesta_acq.lef $(VIEWS)/teesta_acq.v $(VIEWS)/teesta_acq.pg.v

.PHONY: views pad_table

views: $(VIEWS)/teesta_acq.gds $(VIEW_PHYSICAL) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)
	VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE) GDS=$(VIEWS_GDS) WORK=$(VIEWS_LOG)/check \
	    scripts/views_check.sh

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The GDS that DRC and LVS judge, with pad ring, seal ring and fill
$(VIEWS)/teesta_acq.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_PHYSICAL) &: $(VIEWS_DATABASE) flow/scripts/views.tcl
	mkdir -p $(VIEWS) $(VIEWS_LOG)
	DATABASE=$< OUT_DIR=$(VIEWS) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(VIEWS_LOG)/views.log; exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# An extraction older than the database is redone by the sign-off's own
# parasitics check. Note that this empties the folder above it, which for the
# default path is the sign-off's output.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_PARASITICS)/$(extraction_$(corner)).spef) &: $(VIEWS_DATABASE)
	$(SIGNOFF) -j $(THREADS) -D layout=$(basename $<) --only parasitics --out $(patsubst %/,%,$(dir $(VIEWS_PARASITICS)))

$(VIEWS)/teesta_acq_%.spef: $(VIEWS_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Constraints of each grade
# -----------------------------------------------------------------------------

# The mode's SDC takes the core period from the environment, which the
# integrator does not have. The period block is therefore replaced by the
# grade's period from its sign-off configuration, and the rest is copied.
define grade_sdc
	mkdir -p $(@D)
	period=$$(python3 -c 'import sys, tomllib; \
	    print(tomllib.load(open(sys.argv[1], "rb"))["vars"]["core_period"])' signoff/$*.toml) || exit 1; \
	sed -e '/^# Each speed grade gives the core clock/,/^set core_period \$$::env(CORE_PERIOD_NS)$$/c\' \
	    -e "# Period of the $* grade, put in place by make views\\" \
	    -e "set core_period $$period" $< > $@
	! grep -n -e CORE_PERIOD_NS -e '::env' $@
	[ $$(grep -c '^set core_period [0-9.]*$$' $@) -eq 1 ]
endef

$(VIEWS)/%_func.sdc: constraints/func.sdc signoff/%.toml
	$(grade_sdc)

$(VIEWS)/%_scan.sdc: constraints/scan.sdc signoff/%.toml
	$(grade_sdc)

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# One grade, mode and corner a session, on the sign-off's parasitics. The
# session runs without the core period in its environment, so the model
# follows the grade's own SDC alone.
define timing_model
$(VIEWS)/$(1)_$(2)_$(extraction_$(3)).lib: $(VIEWS_DATABASE) $(VIEWS)/teesta_acq_$(extraction_$(3)).spef \
        $(VIEWS)/$(1)_$(2).sdc flow/scripts/timing_model.tcl
	mkdir -p $(VIEWS_LOG)
	GRADE=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(VIEWS_DATABASE) SPEF=$(VIEWS)/teesta_acq_$(extraction_$(3)).spef \
	    SDC=$(VIEWS)/$(1)_$(2).sdc MODEL_SDC=$(VIEWS_LOG)/$(1)_$(2)_$(extraction_$(3)).sdc OUT=$$@ \
	    env -u CORE_PERIOD_NS openroad -no_init -no_splash -threads 1 -exit flow/scripts/timing_model.tcl \
	    2>&1 | tee $(VIEWS_LOG)/$(1)_$(2)_$(extraction_$(3)).log; exit $$$${PIPESTATUS[0]}
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    $(eval $(call timing_model,$(grade),$(mode),$(corner))))))

# -----------------------------------------------------------------------------
# Pad table of the integration notes
# -----------------------------------------------------------------------------

PAD_TABLE_RUN ?= the final run

pad_table: $(VIEWS_DATABASE)
	DATABASE=$< DOC=doc/integration.rst RUN="$(PAD_TABLE_RUN)" \
	    $(OPENROAD) scripts/pad_table.tcl
