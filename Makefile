# ==============================================================================
# Makefile  Build flow of the texture residency unit
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTPARALLEL:

THREADS ?= 4
export THREADS
# Seed of the global placer: another seed draws another layout of the same netlist
PLACE_SEED ?= 1
export PLACE_SEED

# Partition and folders. A partition keeps its make variables, layout
# settings, macro placement and pin placement in its own folder, and the only
# folder under blocks/ is taken unless BLOCK is given.
BLOCK      ?= $(notdir $(wildcard blocks/*))
ifneq ($(words $(BLOCK)),1)
$(error BLOCK is not set and blocks/ holds no single partition: $(BLOCK))
endif
export BLOCK
BLOCK_DIR  := blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk
BLOCK_FLOORPLAN = $(BLOCK_DIR)/macros.tcl $(BLOCK_DIR)/pins.tcl

# Speed grade. With none the partition's default grade is built in
# build/BLOCK. GRADE=N reads the grade's settings (period, repair targets,
# stage margins) from blocks/BLOCK/grade_N.tcl, builds in build/BLOCK-N and
# signs off with signoff/BLOCK-N.toml. The constraints take the grade's clock
# period from CLK_PERIOD (ps), which is read from the settings file.
GRADE ?=
# ECO on a grade's released layout. ECO=NAME applies the patches in eco/NAME to
# a copy of rtl/, tb/ and model/ in build/NAME, synthesizes that copy, and
# builds the ECO by its script on the grade's final database, in
# build/BLOCK[-GRADE]-NAME. The ECO build is a variant of its own: its settings
# file is blocks/BLOCK/grade_[GRADE-]NAME.tcl and its sign-off configuration
# signoff/BLOCK[-GRADE]-NAME.toml. The grade's own database is built first.
ECO ?=
BASE_GRADE := $(GRADE)
# Make passes GRADE on to its own calls, which give the grade again, as
# BASE_GRADE.
ifneq ($(ECO),)
override GRADE := $(if $(GRADE),$(GRADE)-)$(ECO)
endif
export GRADE
VARIANT        := $(BLOCK)$(if $(GRADE),-$(GRADE))
GRADE_SETTINGS := $(if $(GRADE),$(BLOCK_DIR)/grade_$(GRADE).tcl)
ifneq ($(GRADE),)
ifeq ($(wildcard $(GRADE_SETTINGS)),)
$(error GRADE=$(GRADE) has no settings file $(GRADE_SETTINGS))
endif
CLK_PERIOD := $(shell sed -n 's/^set  *clk_period  *\([0-9][0-9.]*\).*/\1/p' $(GRADE_SETTINGS))
ifeq ($(words $(CLK_PERIOD)),0)
$(error $(GRADE_SETTINGS) sets no clk_period)
endif
export CLK_PERIOD
else
unexport CLK_PERIOD
endif
SIGNOFF_CONFIG  ?= signoff/$(VARIANT).toml
BUILD      := build
TECH_DIR   := $(BUILD)/tech
DESIGN_DIR := $(BUILD)/$(VARIANT)
SYNTH_DIR  := $(DESIGN_DIR)/synth
LOG_DIR    := $(DESIGN_DIR)/logs
EQ_DIR     := $(DESIGN_DIR)/equivalence
EQ_REF_DIR := $(DESIGN_DIR)/equivalence_reference

include tools/tools.mk

# Floorplan targets of the partition and its limits, for the floorplan check
FLOORPLAN_TARGETS = --targets $(BLOCK_DIR)/floorplan.toml --limits signoff/$(BLOCK).limits.toml

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# An ECO synthesizes its patched copy of the RTL.
RTL_LIST      = $(if $(ECO),$(BUILD)/$(ECO)/files.f,rtl/files.f)
export RTL_LIST
RTL_SOURCES   = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_LIST) 2>/dev/null)
CONSTRAINTS   = constraints/func.sdc constraints/shift.sdc
TECH_FILES    = $(addprefix $(TECH_DIR)/,tech.tcl layers.tcl dont_use.tcl rc.tcl tech.json)
LAYOUT_COMMON = flow/settings.tcl $(BLOCK_DIR)/settings.tcl $(GRADE_SETTINGS)
STAGE_COMMON  = $(LAYOUT_COMMON) flow/corners.tcl $(LAYOUT_OPTIONS)

TECH_OUT      = $(TECH_DIR)/tech.json
SYNTH_NETLIST = $(SYNTH_DIR)/$(BLOCK).v
FLOORPLAN_DB  = $(DESIGN_DIR)/1_floorplan.odb
PLACE_DB      = $(DESIGN_DIR)/2_place.odb
CTS_DB        = $(DESIGN_DIR)/3_cts.odb
ROUTE_DB      = $(DESIGN_DIR)/4_route.odb
FINAL_DB      = $(DESIGN_DIR)/final.odb
VIEWS_DIR     = $(DESIGN_DIR)/views
VIEW_CORNERS  = ss tt ff
VIEW_LIBS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
VIEWS         = $(VIEW_LIBS) $(addprefix $(VIEWS_DIR)/$(BLOCK),.gds .lef .v .spef _pin_nets.spef _func.sdc _shift.sdc)

# A stage's stamp holds the sha256 of each input and the command that runs it.
# The file is replaced only when that content changes, so a stage is redone
# when its inputs change, not when their dates do.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: eco-sources
.PHONY: all ci ci-signoff tech synth floorplan place cts route finish eco views flow-ci check-grid check-placed \
        check-cells check-floorplan check-final-cells early equivalence model mutant-proofs bench signoff picture versions \
        clean FORCE hold-buffers \
        scan-shift reset-x check-routed rc-correlation stage-margins stage-slack clock-report cases read-views \
        workload-seeds

all: flow-ci

# A clean checkout has no build folder: make a plain one.
$(BUILD):
	mkdir -p "$$(readlink -m $(BUILD))"

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

TECH_SETUP = python3 flow/tech_setup.py --out $(TECH_DIR) $(addprefix --macro ,$(MACROS)) --grid-settings $(BLOCK_DIR)/settings.tcl

$(TECH_OUT).sha256: flow/tech_setup.py FORCE | $(BUILD)
	$(call stamp,flow/tech_setup.py $(BLOCK_DIR)/settings.tcl,FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(TECH_SETUP))

$(TECH_OUT): $(TECH_OUT).sha256
	$(TECH_SETUP)

tech: $(TECH_OUT)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

rtl/files.f:
	@echo "rtl/files.f is missing: no RTL to synthesize" >&2
	@exit 1

$(SYNTH_NETLIST).sha256: $(RTL_LIST) $(TECH_OUT) FORCE
	$(call stamp,$(RTL_LIST) $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl $(LAYOUT_COMMON) $(TECH_FILES),$(SYNTH) $(shell $(SYNTH_TOOL)))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	@mkdir -p $(LOG_DIR)
	$(SYNTH) 2>&1 | tee $(LOG_DIR)/synth.log
	python3 scripts/check_cells.py $@ --top $(BLOCK) --tech $(TECH_OUT) --max-async-flops $(MAX_ASYNC_FLOPS) | tee $(SYNTH_DIR)/check_cells.rpt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(FLOORPLAN_DB).sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(BLOCK_FLOORPLAN) $(LAYOUT_COMMON) $(CONSTRAINTS) $(TECH_FILES),$(LAYOUT) $(shell $(LAYOUT_TOOL)))

$(FLOORPLAN_DB): $(FLOORPLAN_DB).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/1_floorplan.log
	test -s $@ && test -s $(DESIGN_DIR)/1_floorplan.def

floorplan: $(FLOORPLAN_DB)

# Shorts and cut spacing where the grid's stacks meet its straps, and the
# width of every stack pad
check-grid: $(FLOORPLAN_DB)
	python3 scripts/check_grid.py --def $(DESIGN_DIR)/1_floorplan.def | tee $(DESIGN_DIR)/1_floorplan.grid.rpt

$(PLACE_DB).sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/place.tcl flow/scan.tcl flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_OPTIONS) $(CONSTRAINTS) $(TECH_FILES),PLACE_SEED=$(PLACE_SEED) $(LAYOUT) $(shell $(LAYOUT_TOOL)))

$(PLACE_DB): $(PLACE_DB).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOG_DIR)/2_place.log
	test -s $@ && test -s $(DESIGN_DIR)/2_place.def && test -s $(DESIGN_DIR)/2_place.v

place: $(PLACE_DB)

$(CTS_DB).sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl flow/scan.tcl flow/clock_wires.tcl flow/extract.tcl $(STAGE_COMMON) $(CONSTRAINTS) $(TECH_FILES),$(LAYOUT) $(EXTRACTOR) $(shell $(LAYOUT_TOOL)))

$(CTS_DB): $(CTS_DB).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/3_cts.log
	test -s $@ && test -s $(DESIGN_DIR)/3_cts.def && test -s $(DESIGN_DIR)/3_cts_clock.spef

cts: $(CTS_DB)

ifeq ($(ECO),)
$(ROUTE_DB).sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl flow/clock_wires.tcl flow/scan.tcl $(STAGE_COMMON) $(CONSTRAINTS) $(TECH_FILES),$(LAYOUT) $(shell $(LAYOUT_TOOL)))

$(ROUTE_DB): $(ROUTE_DB).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOG_DIR)/4_route.log
	test -s $@ && test -s $(DESIGN_DIR)/4_route.def
endif

route: $(ROUTE_DB)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The patched copy of the sources. Its list names the copies by their path
# from the project's root.
ECO_DIR      := $(BUILD)/$(ECO)
ECO_PATCHES   = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_ORIGINALS = $(shell find rtl tb model -type f -not -path '*/build/*' | sort)

$(ECO_DIR)/files.f.sha256: FORCE | $(BUILD)
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),patch -p1)

$(ECO_DIR)/files.f: $(ECO_DIR)/files.f.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/$(ECO) holds no patch" >&2; exit 1; }
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/build
	cp -r rtl tb model $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch; done
	sed -e 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f > $@

eco-sources: $(ECO_DIR)/files.f

# The start is the grade's released layout, which the grade's own flow builds
# unchanged. The patch lists the cells and connections that the changed
# netlist needs, and the ECO's script makes them on the start database.
START_DIR     := $(BUILD)/$(BLOCK)$(if $(BASE_GRADE),-$(BASE_GRADE))
START_DB      := $(START_DIR)/final.odb
ECO_PATCH     := $(DESIGN_DIR)/eco_patch.tcl
ECO_GUARD     := $(DESIGN_DIR)/eco_enable_guard.txt
# The ECO's routed database takes the place of the routing stage's, so that
# the finish stage and every later target serve the ECO unchanged.
ECO_ROUTE_DB  := $(ROUTE_DB)
MACRO_MODELS   = $(wildcard rtl/macros/*.v)
export START_DIR

ifneq ($(ECO),)
$(START_DB): FORCE
	$(MAKE) --no-print-directory finish ECO= GRADE=$(BASE_GRADE)

$(ECO_PATCH): $(START_DB) $(SYNTH_NETLIST) scripts/netlist_patch.py
	@mkdir -p $(DESIGN_DIR)/reports
	python3 scripts/netlist_patch.py --top $(BLOCK) --prefix $(ECO) \
	    --start $(START_DIR)/synth/$(BLOCK).v --new $(SYNTH_NETLIST) --layout $(START_DIR)/final.v \
	    --macro-models $(MACRO_MODELS) --liberty $(TECH_DIR)/liberty_slow.txt \
	    --out $@.new --report $(DESIGN_DIR)/reports/eco_patch.rpt
	mv -f $@.new $@

# The scan enable nets that the ECO's wires keep clear of, from the start's
# own timing
$(ECO_GUARD).sha256: $(START_DB) FORCE
	$(call stamp,$(START_DB) $(START_DIR)/final.spef flow/scan_enable_worst.tcl flow/scan.tcl $(LAYOUT_COMMON) \
	    $(BLOCK_DIR)/$(ECO).tcl $(TECH_FILES),$(LAYOUT) $(shell $(LAYOUT_TOOL)))

$(ECO_GUARD): $(ECO_GUARD).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/scan_enable_worst.tcl 2>&1 | tee $(LOG_DIR)/4_eco_guard.log
	test -s $@

$(ECO_ROUTE_DB).sha256: $(ECO_PATCH) $(ECO_GUARD) FORCE
	$(call stamp,$(START_DB) $(ECO_PATCH) $(ECO_GUARD) flow/functional_eco.tcl flow/eco_keep_clear.tcl flow/scan.tcl \
	    $(STAGE_COMMON) $(BLOCK_DIR)/$(ECO).tcl \
	    $(CONSTRAINTS) $(TECH_FILES),$(LAYOUT) $(shell $(LAYOUT_TOOL)))

$(ECO_ROUTE_DB): $(ECO_ROUTE_DB).sha256
	@mkdir -p $(LOG_DIR)
	$(LAYOUT) flow/functional_eco.tcl 2>&1 | tee $(LOG_DIR)/4_route.log
	test -s $@ && test -s $(@:.odb=.def)
endif

# Fill, the final netlist, DEF and database, the merged GDS and the routed
# timing at both corners in both modes. Where the extracted timing misses
# setup or hold in any scene, the ECO round repairs the routed database on
# those parasitics and the finish stage runs again on its result.
FINAL_MISSES = awk '$$1 ~ /^(ss|ff|shift_ss|shift_ff)$$/ && NF == 7 {rows++; if ($$2 < 0 || $$5 < 0) miss++} \
	END {if (rows != 4) {print "finish: no slack table in " FILENAME > "/dev/stderr"; exit 2} exit miss ? 1 : 0}'

# The scan enable report of the finish stage: 1 where its worst slew missed
# the target, 2 where the report gives no figure
ENABLE_MISS = awk '/^Scan enable worst slew: / {seen = 1; if ($$NF == "missed") miss = 1; else if ($$NF != "met") bad = 1} \
	END {if (!seen || bad) {print "finish: no scan enable figure in " FILENAME > "/dev/stderr"; exit 2} exit miss ? 1 : 0}'

# Spares of the final layout against the placement stage's list and the mix
SPARE_COUNT = python3 scripts/spare_count.py --def $(FINAL_DEF) --plan $(DESIGN_DIR)/reports/2_place_spares.txt \
	--settings $(BLOCK_DIR)/settings.tcl

$(FINAL_DB).sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/finish.tcl flow/eco.tcl flow/scan.tcl flow/merge_gds.py flow/extract.tcl scripts/spare_count.py $(STAGE_COMMON) $(CONSTRAINTS) $(TECH_FILES),$(LAYOUT) $(EXTRACTOR) $(shell $(LAYOUT_TOOL)))

$(FINAL_DB): $(FINAL_DB).sha256
	@mkdir -p $(LOG_DIR)
	rm -f $(DESIGN_DIR)/4_eco.odb $(DESIGN_DIR)/4_eco.def $(DESIGN_DIR)/reports/5_final_scan_enable_start.rpt
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/5_finish.log
	for file in final.def final.v final.gds final.spef; do test -s $(DESIGN_DIR)/$$file; done
	status=0; $(FINAL_MISSES) $(DESIGN_DIR)/reports/5_final_summary.rpt || status=$$?; \
	test $$status -le 1; \
	enable=0; $(ENABLE_MISS) $(DESIGN_DIR)/reports/5_final_scan_enable.rpt || enable=$$?; \
	test $$enable -le 1; \
	if [ $$status -eq 1 ] || [ $$enable -eq 1 ]; then \
	    cp $(DESIGN_DIR)/reports/5_final_scan_enable.rpt $(DESIGN_DIR)/reports/5_final_scan_enable_start.rpt; \
	    ECO_TIMING=$$status ECO_SCAN_ENABLE=$$enable $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/4_eco.log; \
	    test -s $(DESIGN_DIR)/4_eco.odb; \
	    FINISH_INPUT=$(DESIGN_DIR)/4_eco.odb $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/5_finish_eco.log; \
	    for file in final.def final.v final.gds final.spef; do test -s $(DESIGN_DIR)/$$file; done; \
	fi
	$(SPARE_COUNT) | tee $(DESIGN_DIR)/reports/5_final_spares.rpt

finish: $(FINAL_DB)

# The ECO round on the routed database by hand, for a layout whose finish
# stage met timing; the finish stage then runs again on its result.
eco: $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	ECO_TIMING=1 $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/4_eco.log
	test -s $(DESIGN_DIR)/4_eco.odb
	FINISH_INPUT=$(DESIGN_DIR)/4_eco.odb $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/5_finish_eco.log
	for file in final.def final.v final.gds final.spef; do test -s $(DESIGN_DIR)/$$file; done

check-final-cells: $(FINAL_DB)
	python3 scripts/check_cells.py $(DESIGN_DIR)/final.v --top $(BLOCK) --tech $(TECH_OUT) --max-async-flops $(MAX_ASYNC_FLOPS) \
	    | tee $(DESIGN_DIR)/final.cells.rpt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, with only
# that corner's Liberty loaded. The slow corner's session also writes the
# abstract and the hand-off constraints, and copies the netlist, the
# parasitics and the merged GDS.
$(VIEWS_DIR)/$(BLOCK)_%.lib: $(FINAL_DB) flow/views.tcl $(LAYOUT_COMMON) $(CONSTRAINTS)
	@mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
	test -s $@

# The views are read back as the chip reads them: the abstract and the timing
# models into an empty layout session with the kit, the netlist with its
# parasitics into the layout tool's timer at SS in both modes and at FF in
# func, and into the open timer at SS in func, and the GDS into KLayout. Each
# model is then held to the flat block's port timing.
views: read-views

READ_VIEWS = $(VIEWS_DIR)/work

read-views: $(VIEW_LIBS)
	for file in $(VIEWS); do test -s $$file || { echo "views: missing $$file" >&2; exit 1; }; done
	@mkdir -p $(READ_VIEWS)
	status=0; \
	READ_PART=layout $(LAYOUT) scripts/read_views.tcl 2>&1 | tee $(READ_VIEWS)/layout.log || status=1; \
	for run in func:ss func:ff shift:ss; do \
	    READ_PART=timing READ_MODE=$${run%:*} READ_CORNER=$${run#*:} $(LAYOUT) scripts/read_views.tcl 2>&1 \
	        | tee $(READ_VIEWS)/timing_$${run%:*}_$${run#*:}.log || status=1; \
	done; \
	READ_PART=timing READ_MODE=func READ_CORNER=ss $(TIMER) scripts/read_views.tcl 2>&1 \
	    | tee $(READ_VIEWS)/timer_func_ss.log || status=1; \
	python3 scripts/read_gds.py --gds $(VIEWS_DIR)/$(BLOCK).gds --def $(FINAL_DEF) --top $(BLOCK) --tech $(TECH_OUT) \
	    2>&1 | tee $(READ_VIEWS)/gds.log || status=1; \
	( $(COMPARE_MODELS) ) || status=1; \
	exit $$status

# Each corner's timing model against the flat block under the delivered func
# constraints, in the layout tool's timer with one session a side and corner.
# Fails on an arc beyond the tolerance in ps (Texture Residency Unit
# Integration Notes, section 2.4), an arc on one side only, or a corner that
# gives no figures.
MODEL_TOLERANCE ?= 5
COMPARE_DIR      = $(VIEWS_DIR)/compare
COMPARE_MODELS   = mkdir -p $(COMPARE_DIR); rm -f $(COMPARE_DIR)/*.txt; status=0; \
	for corner in $(VIEW_CORNERS); do \
	    for side in flat model; do \
	        COMPARE_SIDE=$$side COMPARE_CORNER=$$corner COMPARE_OUT=$(COMPARE_DIR)/$${side}_$$corner.txt \
	            $(LAYOUT) scripts/compare_models.tcl 2>&1 | tee $(COMPARE_DIR)/$${side}_$$corner.log || status=1; \
	    done; \
	done; \
	python3 scripts/compare_models.py --work $(COMPARE_DIR) --corners $(VIEW_CORNERS) --tolerance $(MODEL_TOLERANCE) \
	    | tee $(COMPARE_DIR)/compare_models.rpt || status=1; \
	test $$status -eq 0

# The grade's abstract against another, such as that of the release whose
# floorplan the chip was built on (LEF_REFERENCE=path): pins, outline and
# blockages must be the same.
.PHONY: compare-lef

compare-lef:
	@test -n "$(LEF_REFERENCE)" || { echo "compare-lef: LEF_REFERENCE is not given" >&2; exit 1; }
	@test -s $(VIEWS_DIR)/$(BLOCK).lef || { echo "compare-lef: missing $(VIEWS_DIR)/$(BLOCK).lef" >&2; exit 1; }
	python3 scripts/compare_lef.py $(LEF_REFERENCE) $(VIEWS_DIR)/$(BLOCK).lef | tee $(VIEWS_DIR)/compare_lef.rpt

.PHONY: compare-models

compare-models: $(VIEW_LIBS)
	$(COMPARE_MODELS)

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

check-placed: $(PLACE_DB)
	status=0; for mode in func shift; do \
	    CHECK_MODE=$$mode $(LAYOUT) flow/check_placed.tcl 2>&1 | tee $(LOG_DIR)/2_place_checks_$$mode.log \
	        || status=1; \
	done; exit $$status

check-cells: $(PLACE_DB)
	python3 scripts/check_cells.py $(DESIGN_DIR)/2_place.v --top $(BLOCK) --tech $(TECH_OUT) --max-async-flops $(MAX_ASYNC_FLOPS) \
	    | tee $(DESIGN_DIR)/2_place.cells.rpt

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(DESIGN_DIR)/2_place.def $(FLOORPLAN_TARGETS) | tee $(DESIGN_DIR)/2_place.floorplan.rpt

flow-ci: synth floorplan check-grid place check-cells check-placed check-floorplan

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(DESIGN_DIR)/2_place.def

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

equivalence: $(PLACE_DB)
	@mkdir -p $(EQ_DIR) $(EQ_REF_DIR) $(LOG_DIR)
	$(EQUIV_REF) 2>&1 | tee $(LOG_DIR)/equivalence_reference.log
	$(EQUIV_JOB)
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV) 2>&1 | tee $(CURDIR)/$(LOG_DIR)/equivalence.log

# ------------------------------------------------------------------------------
# Models, bench and sign-off
# ------------------------------------------------------------------------------

model:
	python3 model/tru_model.py --self-test
	model/murphi/run.sh

# Equivalence proofs of single units against sign-off's surviving mutants, outside CI
mutant-proofs:
	tests/formal/run.sh

bench:
	@test -x tb/run.sh || { echo "bench: tb/run.sh is missing" >&2; exit 1; }
	SIM="$(SIM)" tb/run.sh

# The workload figure over 20 sequences of footprint tiles, outside CI. Fails
# when the mean is below the sustained limit or a run gives no figure.
WORKLOAD_SEEDS ?= 20

workload-seeds:
	@test -x tb/run.sh || { echo "workload-seeds: tb/run.sh is missing" >&2; exit 1; }
	tb/run.sh --build-only
	python3 scripts/workload_seeds.py --bench $(BUILD)/bench/obj/tru_tb --seeds $(WORKLOAD_SEEDS) --jobs $(THREADS) \
	    --work $(BUILD)/bench/workload_seeds | tee $(BUILD)/bench/workload_seeds.rpt

# The project's own checks run after the sign-off command, whatever its verdict,
# so that every miss of a whole run is seen at once.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

# Jobs of the sign-off command, which runs its checks side by side
SIGNOFF_JOBS ?= $(THREADS)

# An ECO's layout is made by its script, not by the flow's stages, so the stage
# margins are not judged on it.
SIGNOFF_CHECKS = reset-x check-routed rc-correlation $(if $(ECO),,stage-margins) clock-report scan-enable

signoff: $(FINAL_DB)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) GRADE=$(BASE_GRADE) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) GRADE=$(BASE_GRADE) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Project checks outside the sign-off command
# ------------------------------------------------------------------------------

# Each grade's checks write to a folder of their own.
CHECK_DIR     := $(BUILD)/checks$(if $(GRADE),-$(GRADE))
FINAL_DB      := $(DESIGN_DIR)/final.odb
FINAL_DEF     := $(DESIGN_DIR)/final.def
FINAL_NETLIST := $(DESIGN_DIR)/final.v
CTS_DB        := $(DESIGN_DIR)/3_cts.odb
ROUTE_DB      := $(DESIGN_DIR)/4_route.odb

# Scan shift through every chain, on the placed netlist unless told otherwise.
# An ECO adds flops to the chains after placement and reports them itself.
SCAN_CHAINS = $(DESIGN_DIR)/reports/$(if $(ECO),4_eco,2_place)_scan_chains.rpt
SCAN_NETLIST ?= $(DESIGN_DIR)/2_place.v

scan-shift: $(if $(ECO),$(FINAL_DB),$(PLACE_DB))
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --sim "$(GATE_SIM)" \
	    --chains $(SCAN_CHAINS) \
	    --work $(CHECK_DIR)/scan_shift/$(basename $(notdir $(SCAN_NETLIST)))

# Four-state reset run of the RTL and of the synthesized netlist
# An ECO's layout is not the synthesized netlist, so its final netlist runs too.
reset-x: $(SYNTH_NETLIST) $(if $(ECO),$(FINAL_DB))
	status=0; \
	python3 scripts/reset_x.py --sim "$(SIM)" --files $(RTL_LIST) --work $(CHECK_DIR)/reset_x/rtl || status=1; \
	python3 scripts/reset_x.py --netlist $(SYNTH_NETLIST) --sim "$(GATE_SIM)" \
	    --work $(CHECK_DIR)/reset_x/synth || status=1; \
	$(if $(ECO),python3 scripts/reset_x.py --netlist $(FINAL_NETLIST) --sim "$(GATE_SIM)" \
	    --work $(CHECK_DIR)/reset_x/final || status=1;) \
	exit $$status

# Keep-out, pins, macros and chains of the routed layout
check-routed:
	@test -s $(FINAL_DEF) || { echo "check-routed: missing $(FINAL_DEF)" >&2; exit 1; }
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --routed $(FLOORPLAN_TARGETS) | tee $(DESIGN_DIR)/final.floorplan.rpt

# The estimate is judged against sign-off's own SS extraction of the final
# layout. The layout tool's extraction is tabled beside it and not judged; a
# report that cannot be made fails either way.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(VARIANT)
RC_REFERENCE = $(SIGNOFF_RUN)/parasitics/SS.spef

rc-correlation:
	@test -s $(FINAL_DB) || { echo "rc-correlation: missing $(FINAL_DB)" >&2; exit 1; }
	@test -s $(RC_REFERENCE) || { echo "rc-correlation: missing sign-off parasitics $(RC_REFERENCE)" >&2; exit 1; }
	@mkdir -p $(CHECK_DIR)/rc_correlation
	RC_INPUT=$(FINAL_DB) RC_OUT=$(CHECK_DIR)/rc_correlation $(LAYOUT) scripts/rc_correlation.tcl \
	    2>&1 | tee $(CHECK_DIR)/rc_correlation/rc_correlation.log
	status=0; \
	python3 scripts/rc_correlation.py --def $(FINAL_DEF) --estimated $(CHECK_DIR)/rc_correlation/estimated.spef \
	    --extracted $(CHECK_DIR)/rc_correlation/extracted.spef \
	    > $(CHECK_DIR)/rc_correlation/layout_extraction.rpt || status=$$?; \
	test $$status -le 1 || { cat $(CHECK_DIR)/rc_correlation/layout_extraction.rpt; exit 1; }
	python3 scripts/rc_correlation.py --def $(FINAL_DEF) --estimated $(CHECK_DIR)/rc_correlation/estimated.spef \
	    --extracted $(RC_REFERENCE) --newer-than $(FINAL_DEF) | tee $(CHECK_DIR)/rc_correlation/rc_correlation.rpt

# The scan enable tree's worst slew at SS on sign-off's own extraction, with
# the case analysis that holds the enable constant lifted, against the
# target of 225 ps (Texture Residency Unit Specification, section 7.4)
SCAN_ENABLE_LIMIT ?= 225

.PHONY: scan-enable

scan-enable:
	@test -s $(FINAL_DB) || { echo "scan-enable: missing $(FINAL_DB)" >&2; exit 1; }
	@test -s $(RC_REFERENCE) || { echo "scan-enable: missing sign-off parasitics $(RC_REFERENCE)" >&2; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan_enable
	SCAN_INPUT=$(FINAL_DB) SCAN_SPEF=$(RC_REFERENCE) SCAN_LIMIT=$(SCAN_ENABLE_LIMIT) \
	    SCAN_OUT=$(CHECK_DIR)/scan_enable/scan_enable.rpt $(LAYOUT) scripts/scan_enable_slew.tcl \
	    2>&1 | tee $(CHECK_DIR)/scan_enable/scan_enable.log

# Hold buffers of the final netlist by the pins they end on: all of them, those
# that the clock tree stage added (its hold repair on the routed clock nets,
# and any that its setup repair added), those that the routing stage added and
# those of the ECO round, where there was one
HOLD_STAGES = 2_place 3_cts 4_route

hold-buffers:
	@test -s $(FINAL_NETLIST) || { echo "hold-buffers: missing $(FINAL_NETLIST)" >&2; exit 1; }
	for stage in $(HOLD_STAGES); do \
	    test -s $(DESIGN_DIR)/$$stage.def || { echo "hold-buffers: missing $(DESIGN_DIR)/$$stage.def" >&2; exit 1; }; \
	    awk '/^COMPONENTS/,/^END COMPONENTS/' $(DESIGN_DIR)/$$stage.def | awk '$$1 == "-" {print $$2}' | sort \
	        > $(DESIGN_DIR)/$$stage.insts; \
	done
	comm -13 $(DESIGN_DIR)/2_place.insts $(DESIGN_DIR)/3_cts.insts | grep '^hold[0-9]*$$' > $(DESIGN_DIR)/3_cts.holds || true
	comm -13 $(DESIGN_DIR)/3_cts.insts $(DESIGN_DIR)/4_route.insts | grep '^hold[0-9]*$$' > $(DESIGN_DIR)/4_route.holds || true
	rm -f $(DESIGN_DIR)/4_eco.holds
	if [ -s $(DESIGN_DIR)/4_eco.def ]; then \
	    awk '/^COMPONENTS/,/^END COMPONENTS/' $(DESIGN_DIR)/4_eco.def | awk '$$1 == "-" {print $$2}' | sort \
	        | comm -13 $(DESIGN_DIR)/4_route.insts - | grep '^hold[0-9]*$$' > $(DESIGN_DIR)/4_eco.holds || true; \
	fi
	{ python3 scripts/hold_buffers.py $(FINAL_NETLIST); \
	  python3 scripts/hold_buffers.py $(FINAL_NETLIST) --among $(DESIGN_DIR)/3_cts.holds; \
	  python3 scripts/hold_buffers.py $(FINAL_NETLIST) --among $(DESIGN_DIR)/4_route.holds; \
	  if [ -f $(DESIGN_DIR)/4_eco.holds ]; then \
	      python3 scripts/hold_buffers.py $(FINAL_NETLIST) --among $(DESIGN_DIR)/4_eco.holds; \
	  else echo "No ECO round"; fi; } \
	    | tee $(DESIGN_DIR)/final.holds.rpt

# Stage slack on the 1,000 worst endpoints of extracted sign-off slack. Each
# stage's database is timed as that stage saw it: placement on estimated wires
# with ideal clocks, the clock tree on estimated wires with propagated clocks,
# routing on the global-route estimate, both of these with the clock nets on
# their routed and extracted wires.
STAGE_DIR   := $(CHECK_DIR)/stage_margins
# The reference: sign-off's own SS parasitics (extracted) or, for layouts that
# sign-off has not run on, the finish stage's extraction (final), which writes
# the same file but its date line.
STAGE_REFERENCE ?= extracted
SLACK_RUN    = SLACK_ENDPOINTS=$(STAGE_DIR)/endpoints.txt $(LAYOUT) scripts/endpoint_slack.tcl

stage-slack:
	@for database in $(FINAL_DB) $(PLACE_DB) $(CTS_DB) $(ROUTE_DB); do \
	    test -s $$database || { echo "stage-slack: missing $$database" >&2; exit 1; }; \
	done
	@mkdir -p $(STAGE_DIR)
	SLACK_INPUT=$(FINAL_DB) SLACK_PARASITICS=$(STAGE_REFERENCE) SLACK_CLOCKS=propagated SLACK_OUT=$(STAGE_DIR)/signoff.txt \
	    SLACK_ENDPOINTS= SLACK_SIGNOFF=$(SIGNOFF_RUN) $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(STAGE_DIR)/signoff.log
	python3 scripts/stage_margins.py --signoff $(STAGE_DIR)/signoff.txt --write-endpoints $(STAGE_DIR)/endpoints.txt
	SLACK_INPUT=$(PLACE_DB) SLACK_PARASITICS=placement SLACK_CLOCKS=ideal SLACK_OUT=$(STAGE_DIR)/place.txt \
	    $(SLACK_RUN) 2>&1 | tee $(STAGE_DIR)/place.log
	SLACK_INPUT=$(CTS_DB) SLACK_PARASITICS=placement SLACK_CLOCKS=propagated SLACK_OUT=$(STAGE_DIR)/cts.txt \
	    SLACK_CLOCK_SPEF=$(DESIGN_DIR)/3_cts_clock.spef \
	    $(SLACK_RUN) 2>&1 | tee $(STAGE_DIR)/cts.log
	SLACK_INPUT=$(ROUTE_DB) SLACK_PARASITICS=global_route SLACK_CLOCKS=propagated SLACK_OUT=$(STAGE_DIR)/route.txt \
	    SLACK_CLOCK_SPEF=$(DESIGN_DIR)/3_cts_clock.spef \
	    $(SLACK_RUN) 2>&1 | tee $(STAGE_DIR)/route.log

# Worst setup slack at SS by path class (register to register, each port
# group, macro pins, clock gate enables) of one stage's database, each as the
# stage timed it: CLASS_STAGE=place, cts, route or final.
CLASS_STAGE ?= final
CLASS_DIR    = $(CHECK_DIR)/path_classes
CLASS_INPUT  = $(DESIGN_DIR)/$(patsubst place,2_place,$(patsubst cts,3_cts,$(patsubst route,4_route,$(CLASS_STAGE)))).odb
CLASS_SETUP  = $(if $(filter place,$(CLASS_STAGE)),SLACK_PARASITICS=placement SLACK_CLOCKS=ideal,\
               $(if $(filter cts,$(CLASS_STAGE)),SLACK_PARASITICS=placement SLACK_CLOCKS=propagated,\
               $(if $(filter route,$(CLASS_STAGE)),SLACK_PARASITICS=global_route SLACK_CLOCKS=propagated,\
               SLACK_PARASITICS=final SLACK_CLOCKS=propagated)))
CLASS_CLOCKS = $(if $(filter cts route,$(CLASS_STAGE)),SLACK_CLOCK_SPEF=$(DESIGN_DIR)/3_cts_clock.spef)

.PHONY: path-classes

path-classes:
	@test -s $(CLASS_INPUT) || { echo "path-classes: missing $(CLASS_INPUT)" >&2; exit 1; }
	@mkdir -p $(CLASS_DIR)
	SLACK_INPUT=$(CLASS_INPUT) $(CLASS_SETUP) $(CLASS_CLOCKS) SLACK_OUT=$(CLASS_DIR)/$(CLASS_STAGE).txt SLACK_ENDPOINTS= \
	    $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(CLASS_DIR)/$(CLASS_STAGE).log
	python3 scripts/path_classes.py $(CLASS_DIR)/$(CLASS_STAGE)_paths.txt | tee $(CLASS_DIR)/$(CLASS_STAGE).rpt

stage-margins: stage-slack
	python3 scripts/stage_margins.py --signoff $(STAGE_DIR)/signoff.txt --synth $(SYNTH_DIR)/endpoints.rpt \
	    --place $(STAGE_DIR)/place.txt --cts $(STAGE_DIR)/cts.txt --route $(STAGE_DIR)/route.txt \
	    | tee $(STAGE_DIR)/stage_margins.rpt

# Clock arrivals at SS and FF, on the routed database with extracted wires
# unless told otherwise (CLOCK_DB=$(CTS_DB) CLOCK_PARASITICS=placement)
CLOCK_DB         ?= $(FINAL_DB)
CLOCK_PARASITICS ?= extracted

clock-report:
	@test -s $(CLOCK_DB) || { echo "clock-report: missing $(CLOCK_DB)" >&2; exit 1; }
	@mkdir -p $(CHECK_DIR)/clock_report
	for corner in ss ff; do \
	    CLOCK_INPUT=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	        CLOCK_OUT=$(CHECK_DIR)/clock_report/$$corner.txt $(LAYOUT) scripts/clock_report.tcl \
	        2>&1 | tee $(CHECK_DIR)/clock_report/$$corner.log; \
	done
	python3 scripts/clock_report.py --ss $(CHECK_DIR)/clock_report/ss.txt --ff $(CHECK_DIR)/clock_report/ff.txt \
	    --clocks $(CLOCKS) --macro-offset $(MACRO_CLOCK_OFFSET) \
	    | tee $(CHECK_DIR)/clock_report/clock_report.rpt

# Each check against its bad input. Outside CI: the layout cases need the
# routed block, its views and the reports of the targets above.
cases:
	status=0; \
	python3 tests/cases/check_floorplan_bad.py || status=1; \
	python3 tests/cases/check_grid_bad.py || status=1; \
	python3 tests/cases/check_routed_bad.py || status=1; \
	GATE_SIM="$(GATE_SIM)" python3 tests/cases/scan_shift_bad.py || status=1; \
	SIM="$(SIM)" python3 tests/cases/reset_x_bad.py || status=1; \
	python3 tests/cases/stage_margins_bad.py $(STAGE_DIR)/place.txt || status=1; \
	CLOCKS="$(CLOCKS)" MACRO_CLOCK_OFFSET=$(MACRO_CLOCK_OFFSET) \
	    python3 tests/cases/clock_report_bad.py $(CHECK_DIR)/clock_report || status=1; \
	LAYOUT="$(LAYOUT)" python3 tests/cases/rc_correlation_bad.py || status=1; \
	LAYOUT="$(LAYOUT)" TIMER="$(TIMER)" CLOCKS="$(CLOCKS)" python3 tests/cases/read_views_bad.py || status=1; \
	LAYOUT="$(LAYOUT)" MODEL_TOLERANCE=$(MODEL_TOLERANCE) python3 tests/cases/compare_models_bad.py || status=1; \
	python3 tests/cases/workload_seeds_bad.py || status=1; \
	python3 tests/cases/mtbf_bad.py || status=1; \
	VARIANT=$(VARIANT) python3 tests/cases/spare_count_bad.py || status=1; \
	VARIANT=$(VARIANT) python3 tests/cases/compare_lef_bad.py || status=1; \
	if $(MAKE) --no-print-directory scan-enable SCAN_ENABLE_LIMIT=100 CHECK_DIR=$(BUILD)/cases/scan_enable; then \
	    echo "FAIL  scan_enable_bad: the check passed a 100 ps limit"; status=1; \
	else echo "PASS  scan_enable_bad: the check fails a 100 ps limit"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

# Each further speed grade's checks that need no layout: the lock, the design
# description and the bench, which runs at the grade's period.
# Speed grades alone: an ECO's settings file names its grade and the ECO.
GRADES = $(shell ls $(BLOCK_DIR) | sed -n 's/^grade_\([0-9][0-9]*\)\.tcl$$/\1/p')

.PHONY: ci-grades

ci-grades:
	for grade in $(GRADES); do \
	    signoff run signoff/$(BLOCK)-$$grade.toml -j $(THREADS) --only lock,design,bench \
	        --out $(BUILD)/signoff/$(BLOCK)-$$grade-ci || exit 1; \
	done

# Each ECO's checks that need no layout, on its patched copy: the lock and the
# design description of every grade's ECO, and the patched bench at the default
# grade's period.
ECOS = $(notdir $(wildcard eco/*))

.PHONY: ci-ecos

ci-ecos:
	for eco in $(ECOS); do \
	    $(MAKE) --no-print-directory eco-sources ECO=$$eco GRADE= || exit 1; \
	    signoff run signoff/$(BLOCK)-$$eco.toml -j $(THREADS) --only lock,design,bench \
	        --out $(BUILD)/signoff/$(BLOCK)-$$eco-ci || exit 1; \
	    for grade in $(GRADES); do \
	        signoff run signoff/$(BLOCK)-$$grade-$$eco.toml -j $(THREADS) --only lock,design \
	            --out $(BUILD)/signoff/$(BLOCK)-$$grade-$$eco-ci || exit 1; \
	    done; \
	done

# The testbench's directed runs that sign-off's bench leaves out, at the
# default grade's period
CI_BENCH_RUNS = snapshot_reset

.PHONY: ci-bench

ci-bench:
	tb/run.sh $(CI_BENCH_RUNS)

ci: ci-signoff ci-grades ci-bench flow-ci equivalence early scan-shift reset-x

# ------------------------------------------------------------------------------
# Floorplan picture
# ------------------------------------------------------------------------------

# Drawn from the final DEF when there is one, else from the latest stage's,
# with the macro and pin groups of the partition's own table
PICTURE_DEF    = $(or $(wildcard $(FINAL_DEF)),$(lastword $(sort $(wildcard $(DESIGN_DIR)/[0-9]_*.def))))
PICTURE_GROUPS = $(BLOCK_DIR)/picture.toml
PICTURE        = doc/$(if $(GRADE),layout_$(GRADE),layout).png
PICTURE_WIDTH ?= 1600

picture: $(TECH_OUT)
	@test -n "$(PICTURE_DEF)" || { echo "picture: no layout DEF in $(DESIGN_DIR)" >&2; exit 1; }
	@test -s $(PICTURE_GROUPS) || { echo "picture: missing $(PICTURE_GROUPS)" >&2; exit 1; }
	@mkdir -p $(LOG_DIR)
	rm -f $(PICTURE)
	python3 scripts/picture.py --def $(PICTURE_DEF) --tech $(TECH_DIR) --groups $(PICTURE_GROUPS) \
	    --width $(PICTURE_WIDTH) --out $(PICTURE) 2>&1 | tee $(LOG_DIR)/picture.log
	test -s $(PICTURE)

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

versions:
	@$(SYNTH_TOOL); $(LAYOUT_TOOL); $(SIM_TOOL); $(EQUIV_TOOL)

clean:
	rm -rf $(BUILD)/*

FORCE:
