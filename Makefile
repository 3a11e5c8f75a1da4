# =============================================================================
# Makefile
# Build, flow and checks of the Teesta-ACQ chip
# =============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
THREADS   ?= 4

export FLOW_HOME PDK_ROOT THREADS

BUILD   := build
SYNTH   := $(BUILD)/synth
PNR     := $(BUILD)/pnr
ORFS    := $(BUILD)/orfs
NETLIST := $(SYNTH)/teesta_acq.v
FINAL   := $(BUILD)/final
SIGNOFF := signoff run signoff/teesta_acq.toml
# A Python with the KLayout module
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The database is built at the core clock of the faster speed grade, from
# that grade's design file, and signed off at both grades
FLOW_DESIGN    := design_145.json
SIGNOFF_145    := signoff run signoff/teesta_acq_145.toml
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; \
    print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' $(FLOW_DESIGN))
ifeq ($(CORE_PERIOD_NS),)
$(error no core clock period in $(FLOW_DESIGN))
endif
export CORE_PERIOD_NS

OPENROAD := openroad -no_init -no_splash -exit

# A constraint whose object is not found is only a warning to the timer
UNMATCHED := 'STA-(0349|0351|0361|0363|0366)'

.DELETE_ON_ERROR:

.PHONY: ci synth floorplan scan grid place resize cts route eco finish gds signoff antenna_strict topmetal2_check topmetal2_cases early check_floorplan image image_routed image_units scan_shift xcheck enable_check bench_runs clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_CHECKS ?= lock,design,bench,coverage,mutants

CI_CHECKS_145 ?= lock,design,bench

ci:
	$(SIGNOFF) --only $(CI_CHECKS)
	$(SIGNOFF_145) --only $(CI_CHECKS_145)
	$(MAKE) place
	$(SIGNOFF) --early $(PNR)/4_place.odb
	$(SIGNOFF_145) --early $(PNR)/4_place.odb
	$(MAKE) check_floorplan
	$(MAKE) scan_shift
	$(MAKE) xcheck
	$(MAKE) enable_check
	$(MAKE) bench_runs
	$(MAKE) topmetal2_cases

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a new date alone redoes nothing
STAMPS := $(BUILD)/stamps

# Of a design file only the fields that the flow reads count (its bench,
# specification and model are the sign-off's), so a new bench run redoes
# no stage.
define stamp
	@mkdir -p $(STAMPS)
	@set -o pipefail; { for f in $^; do case $$f in \
	    *.json) python3 scripts/flow_fields.py $$f | sha256sum | sed "s|-$$|$$f|" || exit 1 ;; \
	    *) sha256sum $$f || exit 1 ;; esac; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: design.json $(FLOW_DESIGN) scripts/flow_fields.py $(wildcard rtl/*.sv) constraints/func.sdc flow/config.mk
	$(stamp)

$(STAMPS)/floorplan.sha: flow/settings.tcl flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/fences.tcl
	$(stamp)

$(STAMPS)/scan.sha: flow/scripts/scan.tcl
	$(stamp)

$(STAMPS)/grid.sha: flow/scripts/grid.tcl
	$(stamp)

$(STAMPS)/place.sha: flow/scripts/place.tcl flow/scripts/scan_chains.tcl flow/scripts/spares.tcl
	$(stamp)

$(STAMPS)/resize.sha: flow/scripts/resize.tcl
	$(stamp)

$(STAMPS)/cts.sha: flow/scripts/cts.tcl flow/scripts/buffer_chains.tcl flow/scripts/macro_hold.tcl constraints/func.sdc $(FLOW_DESIGN)
	$(stamp)

$(STAMPS)/route.sha: flow/scripts/route.tcl flow/scripts/buffer_chains.tcl flow/scripts/macro_hold.tcl scripts/route_detour.tcl
	$(stamp)

$(STAMPS)/eco.sha: flow/scripts/eco.tcl flow/scripts/macro_hold.tcl flow/scripts/buffer_chains.tcl flow/scripts/eco_common.tcl flow/scripts/eco_judge.py flow/scripts/fences.tcl flow/settings.tcl
	$(stamp)

$(STAMPS)/finish.sha: flow/scripts/finish.tcl flow/scripts/gds.py flow/scripts/density_fill.py flow/scripts/trunk_stubs.tcl
	$(stamp)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ORFS) NUM_CORES=$(THREADS) synth
	cp $(ORFS)/results/ihp-sg13g2/teesta_acq/base/1_2_yosys.v $@
	cp $(ORFS)/reports/ihp-sg13g2/teesta_acq/base/synth_stat.txt $(SYNTH)/synth_stat.txt

# -----------------------------------------------------------------------------
# Floorplan, scan, power grid and placement
# -----------------------------------------------------------------------------

floorplan: $(PNR)/1_floorplan.odb
scan:      $(PNR)/2_scan.odb
grid:      $(PNR)/3_grid.odb
place:     $(PNR)/4_place.odb
resize:    $(PNR)/5_resize.odb
cts:       $(PNR)/6_cts.odb
route:     $(PNR)/8_route.odb
eco:       $(PNR)/9_eco4.odb
finish:    $(FINAL)/teesta_acq.odb
gds:       $(FINAL)/teesta_acq.gds

$(PNR)/1_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha
	mkdir -p $(PNR)
	NETLIST=$(NETLIST) SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(PNR)/1_floorplan.log; exit $${PIPESTATUS[0]}
	! grep -E $(UNMATCHED) $(PNR)/1_floorplan.log

$(PNR)/2_scan.odb: $(PNR)/1_floorplan.odb $(STAMPS)/scan.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(PNR)/2_scan.log; exit $${PIPESTATUS[0]}

$(PNR)/3_grid.odb: $(PNR)/2_scan.odb $(STAMPS)/grid.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/grid.tcl 2>&1 | tee $(PNR)/3_grid.log; exit $${PIPESTATUS[0]}

$(PNR)/4_place.odb: $(PNR)/3_grid.odb $(STAMPS)/place.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(PNR)/4_place.log; exit $${PIPESTATUS[0]}
	! grep -E $(UNMATCHED) $(PNR)/4_place.log

$(PNR)/5_resize.odb: $(PNR)/4_place.odb $(STAMPS)/resize.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/resize.tcl 2>&1 | tee $(PNR)/5_resize.log; exit $${PIPESTATUS[0]}

$(PNR)/6_cts.odb: $(PNR)/5_resize.odb $(STAMPS)/cts.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(PNR)/6_cts.log; exit $${PIPESTATUS[0]}

$(PNR)/8_route.odb: $(PNR)/6_cts.odb $(STAMPS)/route.sha
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(PNR) \
	    $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(PNR)/8_route.log; exit $${PIPESTATUS[0]}

# Each ECO round repairs timing against the sign-off's own extraction of
# the database before it, in the functional and shift modes together, and
# reroutes only the nets that it changed. The round's result is extracted
# and timed by the sign-off in turn, and a round that leaves any slack,
# slew, capacitance or fanout figure worse is dropped for its start. Three
# more rounds follow, each on the extraction of the one before, since the
# rerouted nets can take a longer way than the repair estimated. A sign-off run
# ends in FAIL (exit 1) while timing still fails, so only a higher status
# stops here, and eco_judge.py fails on a report that lacks a figure.
define extract
	$(SIGNOFF_145) -D layout=$(PNR)/$(1) --only parasitics,slack,electrical --out $(PNR)/$(2); \
	    [ $$? -le 1 ]
endef

# A round whose start already meets every slack figure with the ECO's
# margins and passes every slack and electrical item has nothing to repair,
# so its start stands for it, with no router pass and no extraction.
ECO_SETUP_MARGIN := $(shell sed -n 's/^set eco_setup_margin  *//p' flow/settings.tcl)
ECO_HOLD_MARGIN  := $(shell sed -n 's/^set eco_hold_margin  *//p' flow/settings.tcl)

define eco_round
	python3 flow/scripts/eco_judge.py --met $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(PNR)/$(1)_extracted/report.json \
	    2>&1 | tee $(PNR)/$(2)_needed.log; needed=$${PIPESTATUS[0]}; \
	if [ $$needed -eq 0 ]; then \
	    rm -rf $(PNR)/$(2)_extracted; \
	    cp $(PNR)/$(1).odb $(PNR)/$(2).odb && cp -r $(PNR)/$(1)_extracted $(PNR)/$(2)_extracted; \
	    exit $$?; \
	elif [ $$needed -ne 1 ]; then \
	    exit 2; \
	fi; \
	$(3) ECO=$(2)_trial DATABASE=$(PNR)/$(1).odb SDC=constraints/func.sdc SCAN_SDC=constraints/scan.sdc OUT_DIR=$(PNR) \
	    SPEF_DIR=$(PNR)/$(1)_extracted/parasitics \
	    $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(PNR)/$(2).log; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	$(SIGNOFF_145) -D layout=$(PNR)/$(2)_trial --only parasitics,slack,electrical --out $(PNR)/$(2)_trial_extracted; \
	    [ $$? -le 1 ] || exit 1; \
	rm -rf $(PNR)/$(2)_extracted; \
	python3 flow/scripts/eco_judge.py $(PNR)/$(1)_extracted/report.json $(PNR)/$(2)_trial_extracted/report.json \
	    2>&1 | tee $(PNR)/$(2)_judge.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then \
	    cp $(PNR)/$(2)_trial.odb $(PNR)/$(2).odb && mv $(PNR)/$(2)_trial_extracted $(PNR)/$(2)_extracted; \
	elif [ $$status -eq 1 ]; then \
	    cp $(PNR)/$(1).odb $(PNR)/$(2).odb && cp -r $(PNR)/$(1)_extracted $(PNR)/$(2)_extracted; \
	else \
	    exit 2; \
	fi
endef

$(PNR)/9_eco.odb: $(PNR)/8_route.odb $(STAMPS)/eco.sha
	$(call extract,8_route,8_route_extracted)
	$(call eco_round,8_route,9_eco)

$(PNR)/9_eco2.odb: $(PNR)/9_eco.odb
	$(call eco_round,9_eco,9_eco2,ECO_FANOUT_HOLD=1)

$(PNR)/9_eco3.odb: $(PNR)/9_eco2.odb
	$(call eco_round,9_eco2,9_eco3,ECO_FANOUT_HOLD=1 ECO_FANOUT_SIZE=1)

# The last round puts a delay cell in front of each hold endpoint that still
# fails on the extraction and that its repair left alone
$(PNR)/9_eco4.odb: $(PNR)/9_eco3.odb
	$(call eco_round,9_eco3,9_eco4,ECO_HOLD_DELAYS=1 ECO_FANOUT_HOLD=1 ECO_FANOUT_SIZE=1)

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(FINAL)/teesta_acq.odb: $(PNR)/9_eco4.odb $(STAMPS)/finish.sha
	mkdir -p $(FINAL)
	DATABASE=$< SDC=constraints/func.sdc OUT_DIR=$(FINAL) \
	    $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FINAL)/finish.log; exit $${PIPESTATUS[0]}

$(FINAL)/teesta_acq.gds: $(FINAL)/teesta_acq.odb
	klayout -zz -r flow/scripts/gds.py -rd definput=$(FINAL)/teesta_acq.def -rd gdsoutput=$(FINAL)/streamed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FINAL)/streamed.gds -rd output=$(FINAL)/sealed.gds \
	    -rd width=$$(awk '/^DIEAREA/ {print $$7/1000}' $(FINAL)/teesta_acq.def) \
	    -rd height=$$(awk '/^DIEAREA/ {print $$8/1000}' $(FINAL)/teesta_acq.def)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(FINAL)/metal_filled.gds $(FINAL)/sealed.gds
	klayout -zz -r flow/scripts/density_fill.py -rd gdsinput=$(FINAL)/metal_filled.gds -rd gdsoutput=$@ \
	    2>&1 | tee $(FINAL)/density_fill.log; exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The sign-off runs of both grades and every own check run to the end, and
# the target fails afterwards if any of them failed
SIGNOFF_OUT     := $(BUILD)/signoff/teesta_acq
SIGNOFF_OUT_145 := $(BUILD)/signoff/teesta_acq_145
CORE_PERIOD_137 := $(shell python3 -c 'import json; \
    print([clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk"][0])')

include flow/views.mk

# RECORD=--record adds the run's figures to runs/signoff.csv
RECORD ?=

# The two grades' sign-off runs overlap only in the first run's tail.
# Side by side from the start with seven threads each, run H4's two runs and
# the strict antenna deck outgrew the 47 GB machine (each run's main process
# 9 GB, its DRC decks 1.2 to 4.9 GB each as klayout logged them, about 24 GB
# together), and the kernel killed the 137 MHz run in its DRC. One after the
# other they take over four hours, since each run's DRC ends with one
# single-thread deck of about 100 minutes (run H4: 8,688 s beside the other
# run) that holds under 5 GB. So the 145 MHz run starts first with
# SIGNOFF_THREADS; the 137 MHz run starts SIGNOFF_STAGGER seconds later, once
# SIGNOFF_FREE_GB are available, with SIGNOFF_THREADS_SECOND so that fewer of
# its decks run at once. scripts/stagger_wait.sh only schedules.
SIGNOFF_THREADS        ?= 14
SIGNOFF_THREADS_SECOND ?= 7
SIGNOFF_STAGGER        ?= 3600
SIGNOFF_FREE_GB        ?= 26

# The views and the checks of the 145 MHz grade run as soon as its sign-off
# ends, beside the 137 MHz run's single-thread deck, with few threads. The
# views take that run's extraction, which is of the same layout.
VIEWS_THREADS ?= 4

# The own checks that read a grade's constraints or its sign-off output:
# $(1) the sign-off's output folder, $(2) the grade's core clock period
define grade_checks
	DATABASE=$(FINAL)/teesta_acq.odb SPEF_DIR=$(1)/parasitics WORK=$(BUILD)/clock_check_$(notdir $(1)) \
	    CORE_PERIOD_NS=$(2) scripts/clock_check.sh || status=1; \
	DATABASE=$(1)/layout/final.odb IR_DIR=$(1)/ir \
	    openroad -python -no_splash scripts/em_check.py || status=1; \
	DATABASE=$(FINAL)/teesta_acq.odb SDC=constraints/func.sdc CORE_PERIOD_NS=$(2) \
	    $(OPENROAD) scripts/check_floorplan.tcl || status=1;
endef

# The strict antenna deck takes one thread for about an hour, beside the
# sign-off
signoff: $(FINAL)/teesta_acq.gds
	status=0; \
	GDS=$(FINAL)/teesta_acq.gds WORK=$(BUILD)/antenna_strict \
	    scripts/antenna_strict.sh > $(BUILD)/antenna_strict.log 2>&1 & strict=$$!; \
	$(SIGNOFF_145) -j $(SIGNOFF_THREADS) $(RECORD) > $(BUILD)/signoff_145.log 2>&1 & first=$$!; \
	scripts/stagger_wait.sh $$first $(SIGNOFF_STAGGER) $(SIGNOFF_FREE_GB) || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_THREADS_SECOND) $(RECORD) > $(BUILD)/signoff_137.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	cat $(BUILD)/signoff_145.log; \
	$(MAKE) -j $(VIEWS_THREADS) views VIEWS_PARASITICS=$(SIGNOFF_OUT_145)/parasitics || status=1; \
	DATABASE=$(FINAL)/teesta_acq.odb PLACE_LOG=$(PNR)/4_place.log WORK=$(BUILD)/scan_shift_final \
	    scripts/scan_shift.sh || status=1; \
	WORK=$(BUILD)/xcheck scripts/xcheck.sh || status=1; \
	$(call grade_checks,$(SIGNOFF_OUT_145),$(CORE_PERIOD_NS)) \
	DATABASE=$(FINAL)/teesta_acq.odb $(OPENROAD) scripts/trunk_check.tcl || status=1; \
	$(PYTHON_KLAYOUT) scripts/topmetal2_check.py $(FINAL)/teesta_acq.gds || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff_137.log; \
	$(call grade_checks,$(SIGNOFF_OUT),$(CORE_PERIOD_137)) \
	wait $$strict || status=1; \
	tail -n 40 $(BUILD)/antenna_strict.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Checks and views
# -----------------------------------------------------------------------------

# The kit's recommended rule TM2.bR, which the sign-off's DRC does not
# report, measured on the GDS; tests/topmetal2_cases.sh gives it small
# layouts that must pass or fail
topmetal2_check: $(FINAL)/teesta_acq.gds
	$(PYTHON_KLAYOUT) scripts/topmetal2_check.py $<

topmetal2_cases:
	PYTHON_EXE=$(PYTHON_KLAYOUT) WORK=$(BUILD)/topmetal2_cases tests/topmetal2_cases.sh

antenna_strict: $(FINAL)/teesta_acq.gds
	GDS=$< WORK=$(BUILD)/antenna_strict scripts/antenna_strict.sh

early: $(PNR)/4_place.odb
	$(SIGNOFF) --early $<

check_floorplan: $(PNR)/4_place.odb
	DATABASE=$< SDC=constraints/func.sdc \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PNR)/check_floorplan.log; exit $${PIPESTATUS[0]}

scan_shift: $(PNR)/4_place.odb
	DATABASE=$< WORK=$(BUILD)/scan_shift scripts/scan_shift.sh

xcheck: design.json $(wildcard rtl/*.sv)
	WORK=$(BUILD)/xcheck scripts/xcheck.sh

enable_check: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	WORK=$(BUILD)/enable_check THREADS=$(THREADS) tests/enable_check.sh

bench_runs: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	WORK=$(BUILD)/bench_runs THREADS=$(THREADS) tests/bench_runs.sh

# A placed DEF has no routing to show, so its picture is drawn by unit
image: $(PNR)/4_place.odb
	klayout -zz -r flow/scripts/image.py -rd definput=$(PNR)/4_place.def \
	    -rd mode=units -rd target=image -rd pngoutput=$(BUILD)/teesta_acq_placed.png

# The picture of the final database that runs/teesta_acq_routed.png holds
image_routed: $(FINAL)/teesta_acq.odb
	klayout -zz -r flow/scripts/image.py -rd definput=$(FINAL)/teesta_acq.def \
	    -rd mode=routed -rd target=image_routed -rd pngoutput=$(BUILD)/teesta_acq_routed.png

image_units: $(FINAL)/teesta_acq.odb
	klayout -zz -r flow/scripts/image.py -rd definput=$(FINAL)/teesta_acq.def \
	    -rd mode=units -rd target=image_units -rd pngoutput=$(BUILD)/teesta_acq_units.png

clean:
	rm -rf $(SYNTH) $(PNR) $(ORFS)

# -----------------------------------------------------------------------------
# Metal-only ECO
# -----------------------------------------------------------------------------

# The patch is applied to a copy of the RTL, which is synthesized with the
# project's settings in its own ORFS work area. The change is then made on
# ECO_METAL_START with its spare cells, on metal and vias only.
ECO_METAL         := $(BUILD)/eco_metal
ECO_METAL_PATCH   ?= eco/irq_overrun.patch
ECO_METAL_START   ?= $(FINAL)/teesta_acq.odb
ECO_METAL_NETLIST := $(ECO_METAL)/synth/teesta_acq.v

.PHONY: eco_metal eco_metal_synth

eco_metal_synth: $(ECO_METAL_NETLIST)

# The patched copy gets a design file for each grade
$(ECO_METAL)/design.json $(ECO_METAL)/design_145.json &: design.json $(FLOW_DESIGN) $(ECO_METAL_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_METAL)/rtl
	mkdir -p $(ECO_METAL)
	cp -r rtl $(ECO_METAL)/rtl
	patch -p1 -d $(ECO_METAL) < $(ECO_METAL_PATCH)
	for name in design.json $(FLOW_DESIGN); do \
	    python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); \
	        design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	        json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_METAL) $$name $(ECO_METAL)/$$name || exit 1; \
	done

$(ECO_METAL_NETLIST): $(ECO_METAL)/design.json flow/config.mk constraints/func.sdc
	mkdir -p $(@D)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_METAL)/orfs NUM_CORES=$(THREADS) \
	    VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))' | \
	        sed 's|[^ ]*|$(CURDIR)/&|g')" synth
	cp $(ECO_METAL)/orfs/results/ihp-sg13g2/teesta_acq/base/1_2_yosys.v $@
	cp $(ECO_METAL)/orfs/reports/ihp-sg13g2/teesta_acq/base/synth_stat.txt $(@D)/synth_stat.txt

ECO_METAL_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'), \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_METAL)/eco_metal_changes.tcl: $(NETLIST) $(ECO_METAL_NETLIST) flow/scripts/eco_metal_cones.py
	python3 flow/scripts/eco_metal_cones.py --old $(NETLIST) --new $(ECO_METAL_NETLIST) \
	    --liberty $(ECO_METAL_LIBERTY) --out $@ 2>&1 | tee $(ECO_METAL)/eco_metal_cones.log; exit $${PIPESTATUS[0]}

$(ECO_METAL)/eco_metal_edit.def: $(ECO_METAL_START) $(ECO_METAL)/eco_metal_changes.tcl flow/scripts/eco_metal.tcl
	DATABASE=$(ECO_METAL_START) CHANGES=$(ECO_METAL)/eco_metal_changes.tcl OUT_DIR=$(ECO_METAL) \
	    $(OPENROAD) flow/scripts/eco_metal.tcl 2>&1 | tee $(ECO_METAL)/eco_metal_edit.log; exit $${PIPESTATUS[0]}

# A held net that a changed net's route runs into is released and routed
# again in the next attempt, up to ECO_METAL_ATTEMPTS routes in all
ECO_METAL_ATTEMPTS ?= 3

$(ECO_METAL)/eco_metal_route.def: $(ECO_METAL)/eco_metal_edit.def flow/scripts/eco_metal_route.tcl flow/settings.tcl
	rm -f $(ECO_METAL)/eco_metal_release.txt
	for attempt in $$(seq $(ECO_METAL_ATTEMPTS)); do \
	    DEF=$< NETS=$(ECO_METAL)/eco_metal_nets.txt OUT_DIR=$(ECO_METAL) RELEASE_NETS=$(ECO_METAL)/eco_metal_release.txt \
	        $(OPENROAD) flow/scripts/eco_metal_route.tcl 2>&1 | tee $(ECO_METAL)/eco_metal_route_$$attempt.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] && exit 0; \
	    [ -s $(ECO_METAL)/eco_metal_route_drc.rpt ] || exit 1; \
	    python3 flow/scripts/eco_metal_def.py release --report $(ECO_METAL)/eco_metal_route_drc.rpt \
	        --nets $(ECO_METAL)/eco_metal_routed.txt --out $(ECO_METAL)/eco_metal_release.txt || exit 1; \
	done; \
	exit 1

# Only the changed nets come from the route session. The comparison fails
# if any other net, cell or supply wire differs from the start.
$(ECO_METAL)/teesta_acq.odb: $(ECO_METAL)/eco_metal_route.def flow/scripts/eco_metal_def.py flow/scripts/eco_metal_finish.tcl
	python3 flow/scripts/eco_metal_def.py splice --edited $(ECO_METAL)/eco_metal_edit.def --routed $< \
	    --nets $(ECO_METAL)/eco_metal_routed.txt --out $(ECO_METAL)/eco_metal_spliced.def
	DEF=$(ECO_METAL)/eco_metal_spliced.def NETS=$(ECO_METAL)/eco_metal_routed.txt OUT_DIR=$(ECO_METAL) \
	    $(OPENROAD) flow/scripts/eco_metal_finish.tcl 2>&1 | tee $(ECO_METAL)/eco_metal_finish.log; exit $${PIPESTATUS[0]}
	python3 flow/scripts/eco_metal_def.py compare --before $(ECO_METAL_START:.odb=.def) --after $(ECO_METAL)/teesta_acq.def \
	    --nets $(ECO_METAL)/eco_metal_routed.txt 2>&1 | tee $(ECO_METAL)/eco_metal_compare.log; exit $${PIPESTATUS[0]}

# The GDS goes through the project's own recipe, pointed at this folder
eco_metal: $(ECO_METAL)/teesta_acq.odb
	if [ ! $(ECO_METAL)/teesta_acq.gds -nt $(ECO_METAL)/teesta_acq.odb ]; then \
	    rm -f $(ECO_METAL)/teesta_acq.gds; \
	    $(MAKE) FINAL=$(ECO_METAL) -o $(ECO_METAL)/teesta_acq.odb $(ECO_METAL)/teesta_acq.gds; \
	fi
