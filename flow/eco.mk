# ECO of the released layouts

# The patches in ECO_PATCH_DIR change a copy of the committed sources. The
# copy's RTL is synthesized at both levels, and each level's new and changed
# cones are built into the revision's final layout of that level, the top
# around the partition's new views. Every result goes to folders of its own;
# the released databases are only read.
ECO_PATCH_DIR ?= eco
ECO_PATCHES   := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_DIR       ?= $(BUILD_DIR)/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_THREADS   ?= 4

include tools/eco.mk

# Patched copy of what a patch may touch and what synthesis reads, as
# committed: the key holds the committed trees, not the working files. The
# test cases are written again with the patched generator.
ECO_SOURCES      := rtl model tb tests scripts/gen_cases.py constraints tools/synth.tcl
ECO_SOURCE_TREES := $(shell git rev-parse $(addprefix HEAD:,$(ECO_SOURCES)))
$(eval $(call stage_key,$(ECO_DIR)/src.key,scripts/eco_sources.py $(ECO_PATCHES),,$(ECO_SOURCE_TREES) $(ECO_PATCHES)))

$(ECO_DIR)/src.applied: $(ECO_DIR)/src.key
	$(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) --record $@ $(addprefix --source ,$(ECO_SOURCES)) \
	  --generate scripts/gen_cases.py $(ECO_PATCHES)

# Design descriptions of the patched copy for the ECO's sign-off runs. Their
# paths are relative to the project root, as the sign-off command reads them,
# and every bench run reads the copy's cases.
ECO_DESIGNS     = $(ECO_DIR)/designs
ECO_SRC_RELATIVE = $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC))

$(ECO_DESIGNS)/%.json: $(ECO_DIR)/src.applied scripts/eco_design.py designs/%.json
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC_RELATIVE) --out $(ECO_DESIGNS) \
	  --plusarg +case_dir=$(ECO_SRC_RELATIVE)/tests/cases designs/$*.json

.PHONY: eco-designs
eco-designs: $(ECO_DESIGNS)/$(chan_NAME).json $(ECO_DESIGNS)/$(eq_NAME).json

# Synthesis of the patched copy at both levels. The top reads the partition
# by revision A's views, as the released top was synthesized, so that one
# synthesis serves both revisions.
ECO_SYNTH_VIEWS = $(chan_DIR)/rev_a/views
ifneq ($(REVISION),a)
$(ECO_SYNTH_VIEWS)/$(chan_NAME).lef: FORCE
	$(MAKE) --no-print-directory REVISION=a chan-views
endif

$(eval $(call stage_key,$(ECO_DIR)/$(chan_NAME)_synth.key,tools/eco.mk,$(ECO_DIR)/src.key))
$(eval $(call stage_key,$(ECO_DIR)/$(eq_NAME)_synth.key,tools/eco.mk,$(ECO_DIR)/src.key $(ECO_SYNTH_VIEWS)/$(chan_NAME).lef))

define eco_synthesis
$(ECO_DIR)/$($(1)_NAME)/synth/$($(1)_NAME).v: $(ECO_DIR)/$($(1)_NAME)_synth.key $(ECO_DIR)/src.applied
	$$(call eco_synth_command,$($(1)_NAME))
endef
$(foreach level,chan eq,$(eval $(call eco_synthesis,$(level))))
ECO_SYNTH = $(ECO_DIR)/$(chan_NAME)/synth

.PHONY: eco-src eco-synth
eco-src: $(ECO_DIR)/src.applied
eco-synth: $(foreach level,chan eq,$(ECO_DIR)/$($(level)_NAME)/synth/$($(level)_NAME).v)

# Folders and flow settings of each level's ECO run. Repair swaps no pins,
# so that it rebuilds no released logic (layout description, Revision B).
define eco_paths
$(1)_ECO_RUN     = $$($(1)_DIR)/rev_$(REVISION)_eco
$(1)_ECO_RESULTS = $$($(1)_ECO_RUN)/results
$(1)_ECO_REPORTS = $$($(1)_ECO_RUN)/reports
$(1)_ECO_KEYS    = $$($(1)_ECO_RUN)/keys
$(1)_ECO_VIEWS   = $$($(1)_ECO_RUN)/views
$(1)_ECO_FLOW    = $$($(1)_FLOW) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=rev_$(REVISION)_eco \
                   WORK_HOME=$$($(1)_ECO_RUN) RESULTS_DIR=$$($(1)_ECO_RESULTS) LOG_DIR=$$($(1)_ECO_RUN)/logs \
                   REPORTS_DIR=$$($(1)_ECO_REPORTS) OBJECTS_DIR=$$($(1)_ECO_RUN)/objects \
                   CHAN_VIEWS=$$(chan_ECO_VIEWS) SKIP_PIN_SWAP=1 ECO_EDITS=$$($(1)_ECO_RESULTS)/eco_edits.tcl \
                   ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)'
endef
$(foreach level,chan eq,$(eval $(call eco_paths,$(level))))
ECO_SETTINGS = threads $(ECO_THREADS) repair $(ECO_REPAIR_ARGS)

# Cells, memories and their functions, from the partition's flow settings;
# the top also reads the partition's abstract, which the ECO keeps
ECO_LEFS = $(eval ECO_LEFS := $(call chan_flow_value,SC_LEF) $(call chan_flow_value,ADDITIONAL_LEFS))$(ECO_LEFS)
ECO_LIBS = $(eval ECO_LIBS := $(call chan_flow_value,SLOW_LIB_FILES))$(ECO_LIBS)
chan_ECO_LEFS = $(ECO_LEFS)
eq_ECO_LEFS   = $(ECO_LEFS) $(CHAN_VIEWS)/$(chan_NAME).lef

# The released databases come with each level's final stage
$(chan_RESULTS)/6_final.odb: $(chan_RESULTS)/6_final.gds ;
$(eq_RESULTS)/6_final.odb: $(eq_RESULTS)/6_final.gds ;

# Edit list of a level: the new and changed cones of the patched synthesis
# against the revision's final netlist
define eco_edits
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/edits.key,scripts/eco_cones.py $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/synth/$($(1)_NAME).v,$(ECO_DIR)/$($(1)_NAME)/synth/$($(1)_NAME).v $$($(1)_RESULTS)/6_final.gds $(2)))

$$($(1)_ECO_RESULTS)/eco_edits.tcl: $$($(1)_ECO_KEYS)/edits.key
	@mkdir -p $$(@D) $$($(1)_ECO_REPORTS)
	$(PYTHON) scripts/eco_cones.py --released-synth $$($(1)_DIR)/synth/$($(1)_NAME).v \
	  --new-synth $(ECO_DIR)/$($(1)_NAME)/synth/$($(1)_NAME).v --final $$($(1)_RESULTS)/6_final.v \
	  $$(addprefix --lef ,$$($(1)_ECO_LEFS)) $$(addprefix --liberty ,$$(ECO_LIBS)) \
	  --edits $$@ --report $$($(1)_ECO_REPORTS)/eco_cones.rpt
endef
$(eval $(call eco_edits,chan,))
$(eval $(call eco_edits,eq,$(CHAN_VIEWS)/$(chan_NAME).lef))

# One ECO step of a level, from the step before it: $1 level, $2 step
# number, $3 step, $4 database it starts from, $5 nets files of the earlier
# steps
define eco_step
$$($(1)_ECO_RESULTS)/eco_$(2)_$(3).odb: $$($(1)_ECO_KEYS)/$(3).key $(4)
	@mkdir -p $$(@D) $$($(1)_ECO_REPORTS)
	$$(call flow_script,$$($(1)_ECO_FLOW) ECO_STEP=$(3) ECO_START_DB=$(4) ECO_NETS='$(5)',$(PROJECT_ROOT)/flow/common/eco.tcl,eco_$(2)_$(3))
endef

# Steps, finish and views of a level; $2 what its edit step also waits for
ECO_SCRIPTS = $(addprefix flow/common/,eco.tcl checks.tcl) tools/eco.mk
define eco_level
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/edit.key,$(ECO_SCRIPTS) flow/common/eco_edit.tcl flow/common/scan_swap.tcl $$(wildcard flow/$($(1)_NAME)/*) $$(REVISION_FILE) $$($(1)_RESULTS)/6_final.odb,$$($(1)_ECO_RESULTS)/eco_edits.tcl $(2),$$(ECO_SETTINGS)))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/place.key,flow/common/eco_place.tcl,$$($(1)_ECO_KEYS)/edit.key))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/scan.key,flow/common/eco_scan.tcl,$$($(1)_ECO_KEYS)/place.key))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/repair.key,flow/common/eco_repair.tcl,$$($(1)_ECO_KEYS)/scan.key))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/route.key,flow/common/eco_route.tcl flow/common/post_route.tcl,$$($(1)_ECO_KEYS)/repair.key))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/final.key,$$(FINAL_SCRIPTS),$$($(1)_ECO_KEYS)/route.key))
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/views.key,flow/common/write_views.tcl,$$($(1)_ECO_KEYS)/final.key,$(3) note $(1)-eco))

$$(eval $$(call eco_step,$(1),1,edit,$$($(1)_RESULTS)/6_final.odb,))
$$(eval $$(call eco_step,$(1),2,place,$$($(1)_ECO_RESULTS)/eco_1_edit.odb,))
$$(eval $$(call eco_step,$(1),3,scan,$$($(1)_ECO_RESULTS)/eco_2_place.odb,))
$$(eval $$(call eco_step,$(1),4,repair,$$($(1)_ECO_RESULTS)/eco_3_scan.odb,$$(foreach step,1_edit 2_place 3_scan,$$($(1)_ECO_RESULTS)/eco_$$(step).nets)))
$$(eval $$(call eco_step,$(1),5,route,$$($(1)_ECO_RESULTS)/eco_4_repair.odb,))

# Finish as the released flow does, and count what the ECO changed
$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_KEYS)/final.key $$($(1)_ECO_RESULTS)/eco_5_route.odb
	$$(call flow_command,$$($(1)_ECO_FLOW),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(PYTHON) scripts/eco_changes.py $$($(1)_RESULTS)/6_final.def $$($(1)_ECO_RESULTS)/6_final.def \
	  --edits $$($(1)_ECO_RESULTS)/eco_edits.tcl --report $$($(1)_ECO_REPORTS)/eco_changes.rpt
endef
$(eval $(call eco_level,chan,,))
$(eval $(call eco_level,eq,$(eq_ECO_KEYS)/abstract.same $(chan_ECO_KEYS)/views.key,$(EQ_VIEW_SDC)))

# The top's database holds the partition's released abstract, so the new
# abstract must be the same
$(eq_ECO_KEYS)/abstract.same: $(chan_ECO_VIEWS)/$(chan_NAME).lef $(CHAN_VIEWS)/$(chan_NAME).lef
	@mkdir -p $(@D)
	@tail -n +2 $(chan_ECO_VIEWS)/$(chan_NAME).lef | cmp -s - <(tail -n +2 $(CHAN_VIEWS)/$(chan_NAME).lef) || \
	  { echo "eq-eco: the partition's new abstract differs from the released one, which the top's database holds"; exit 1; }
	touch $@

# Name the ECO target in each view's generator line, which the view writer
# gives the released target: $1 level, $2 views without their suffix
eco_view_note = sed -i '1s/(make $(1)-views REVISION=$(REVISION))/(make $(1)-eco REVISION=$(REVISION))/' $(2).lef $(2)_*.lib

# Partition views for the top, one session a corner
$(chan_ECO_VIEWS)/$(chan_NAME).lef: $(chan_ECO_KEYS)/views.key $(chan_ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(foreach corner,fast typ slow,VIEW_CORNER=$(corner) VIEW_DIR=$(chan_ECO_VIEWS) \
	  $(call flow_script,$(chan_ECO_FLOW),$(PROJECT_ROOT)/flow/common/write_views.tcl,views_$(corner)) && ) true
	$(call eco_view_note,chan,$(chan_ECO_VIEWS)/$(chan_NAME))
	cp $(chan_ECO_RESULTS)/6_final.gds $(chan_ECO_VIEWS)/$(chan_NAME).gds

# Views of the top, written as the released top's are
$(eq_ECO_VIEWS)/$(eq_NAME).lef: $(eq_ECO_KEYS)/views.key $(eq_ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(foreach corner,fast typ slow,VIEW_CORNER=$(corner) VIEW_DIR=$(eq_ECO_VIEWS) VIEW_SDC=$(abspath $(EQ_VIEW_SDC)) \
	  $(call flow_script,$(eq_ECO_FLOW) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(chan_ECO_VIEWS)/$(chan_NAME)_typ.lib',$(PROJECT_ROOT)/flow/common/write_views.tcl,views_$(corner)) && ) true
	$(call eco_view_note,eq,$(eq_ECO_VIEWS)/$(eq_NAME))

.PHONY: chan-eco-edits eq-eco-edits chan-eco eq-eco
chan-eco-edits: $(chan_ECO_RESULTS)/eco_edits.tcl
eq-eco-edits: $(eq_ECO_RESULTS)/eco_edits.tcl
chan-eco: $(chan_ECO_VIEWS)/$(chan_NAME).lef
eq-eco: $(eq_ECO_VIEWS)/$(eq_NAME).lef

# Committed views of the revision's ECO, copied as make views copies the
# released ones; the ECO's sign-off settings compare them with the build
ECO_VIEWS_DIR = views/rev_$(REVISION)_eco

.PHONY: eco-views
eco-views: $(chan_ECO_VIEWS)/$(chan_NAME).lef $(eq_ECO_VIEWS)/$(eq_NAME).lef
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(foreach file,$(filter anadyr_chan%,$(VIEW_FILES)),$(chan_ECO_VIEWS)/$(file)) $(ECO_VIEWS_DIR)/
	cp $(foreach file,$(filter anadyr_eq%,$(VIEW_FILES)),$(eq_ECO_VIEWS)/$(file)) $(ECO_VIEWS_DIR)/

# Equivalence of each level's ECO netlist with the patched RTL. The top
# has two clocks and resets, and compares the partitions at their pins by
# the view that its synthesis read.
ECO_EQUIV_chan =
ECO_EQUIV_eq   = --clock clk --clock reg_clk --reset rst_n=0 --reset reg_rst_n=0 \
                 --liberty $(ECO_SYNTH_VIEWS)/$(chan_NAME)_slow.lib

define eco_equivalence
.PHONY: $(1)-eco-equivalence
$(1)-eco-equivalence: $$($(1)_ECO_RESULTS)/6_final.gds
	rm -rf $$($(1)_ECO_RUN)/equivalence && mkdir -p $$($(1)_ECO_RUN)/equivalence
	$$(call equiv_job,$($(1)_NAME),$$($(1)_ECO_RESULTS)/6_final.v,$$($(1)_ECO_RUN)/equivalence,$(ECO_DIR)/$($(1)_NAME)/synth) \
	  --threads $(ECO_THREADS) $$(ECO_EQUIV_$(1))
	$$(call equiv_command,$$($(1)_ECO_RUN)/equivalence)
endef
$(foreach level,chan eq,$(eval $(call eco_equivalence,$(level))))

# The cone script's test on damaged inputs
.PHONY: test-eco-cones
test-eco-cones: $(chan_ECO_RESULTS)/eco_edits.tcl
	$(PYTHON) scripts/test_eco_cones.py --released-synth $(chan_DIR)/synth/$(chan_NAME).v --new-synth $(ECO_SYNTH)/$(chan_NAME).v \
	  --final $(chan_RESULTS)/6_final.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --out $(BUILD_DIR)/checks/eco_cones/rev_$(REVISION)

# Own checks on the ECO layouts of the revision, each in a folder of its
# own: floorplan, pins against the released layouts, scan shift through
# every chain, four-state reset of the netlists, flat timing by corner on the
# parasitics of the ECO's sign-off runs where they exist (the flow's final
# netlists and SPEF otherwise), and equivalence of both levels with the
# patched RTL
ECO_CHECKS_DIR = $(BUILD_DIR)/checks/eco/rev_$(REVISION)
ECO_CHECK_SIM  = CHAN_SCAN_NETLIST=$(chan_ECO_RESULTS)/6_final.v CHAN_SCAN_REPORT=$(chan_ECO_REPORTS)/scan_chains.rpt \
                 EQ_SCAN_NETLIST=$(eq_ECO_RESULTS)/6_final.v EQ_SCAN_REPORT=$(eq_ECO_REPORTS)/scan_chains.rpt \
                 SCAN_DIR=$(ECO_CHECKS_DIR)/scan XRESET_DIR=$(ECO_CHECKS_DIR)/xreset
ECO_CHECK_FLAT = chan_RUN=$(chan_ECO_RUN) eq_RUN=$(eq_ECO_RUN) FLAT_SIGNOFF_SUFFIX=_eco CHECKS_DIR=$(ECO_CHECKS_DIR)

# Pictures of the revision's partition ECO from its final DEF, with the
# added cells in the first highlight colour and resized cells in the second.
# Routing is hidden so that the marked cells show, and the palette keeps the
# highlight green and the labels' yellow as they are drawn over the cells.
ECO_PICTURE = doc/images/$(chan_NAME)_eco_rev_$(REVISION).png
ECO_MARKED  = $(chan_ECO_REPORTS)/eco_marked.txt
ECO_PICTURE_COLORS = --keep 79,208,81 --keep 255,255,0

.PHONY: eco-pictures
eco-pictures: $(chan_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_changes.py $(chan_RESULTS)/6_final.def $(chan_ECO_RESULTS)/6_final.def \
	  --edits $(chan_ECO_RESULTS)/eco_edits.tcl --report $(chan_ECO_REPORTS)/eco_changes_picture.rpt --marked $(ECO_MARKED)
	PICTURE_MARKED=$(ECO_MARKED) $(call picture,$(chan_ECO_RESULTS)/6_final.def,$(ECO_PICTURE),400,$(PICTURE_LEFS),$(ALL_LAYERS),$(ECO_PICTURE_COLORS))

# Pins of each ECO level against its released layout: every pin in the
# same place, shape and order, and the same die
.PHONY: chan-eco-compare-pins eq-eco-compare-pins test-eco-compare-pins
chan-eco-compare-pins: $(chan_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/compare_pins.py --same $(chan_RESULTS)/6_final.def $(chan_ECO_RESULTS)/6_final.def

eq-eco-compare-pins: $(eq_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/compare_pins.py --same $(eq_RESULTS)/6_final.def $(eq_ECO_RESULTS)/6_final.def

# The same comparison against damaged copies of each ECO layout
test-eco-compare-pins:
	@status=0; \
	$(PYTHON) scripts/test_compare_pins.py --same --def $(chan_ECO_RESULTS)/6_final.def --out $(COMPARE_PINS_DIR)/eco_$(chan_NAME) || status=1; \
	$(PYTHON) scripts/test_compare_pins.py --same --def $(eq_ECO_RESULTS)/6_final.def --out $(COMPARE_PINS_DIR)/eco_$(eq_NAME) || status=1; \
	exit $$status

.PHONY: eco-check-floorplan eco-checks
eco-check-floorplan: $(eq_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --level $(chan_NAME) --revision $(REVISION) --stage final \
	  --def $(chan_ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --level $(eq_NAME) --revision $(REVISION) --stage final \
	  --def $(eq_ECO_RESULTS)/6_final.def --lef $(chan_ECO_VIEWS)/$(chan_NAME).lef

eco-checks: $(eq_ECO_RESULTS)/6_final.gds
	@status=0; \
	for target in eco-check-floorplan chan-eco-compare-pins eq-eco-compare-pins \
	  "chan-scan-shift $(ECO_CHECK_SIM)" "eq-scan-shift $(ECO_CHECK_SIM)" \
	  "xreset-netlist $(ECO_CHECK_SIM)" "flat-timing $(ECO_CHECK_FLAT)" chan-eco-equivalence eq-eco-equivalence; do \
	  echo "eco-checks: $$target"; \
	  if $(MAKE) --no-print-directory REVISION=$(REVISION) $$target; then results="$$results\n  pass  $${target%% *}"; \
	  else status=1; results="$$results\n  FAIL  $${target%% *}"; fi; \
	done; \
	echo -e "eco-checks, revision $(REVISION):$$results"; exit $$status

# Hand-off folder of the revision's ECO: the ECO layouts and views, the
# parasitics of the ECO's sign-off runs and the constraints resolved on the
# ECO layouts, checked as the released folders are
define eco_handoff_sdc
$$(eval $$(call stage_key,$$($(1)_ECO_KEYS)/handoff_sdc.key,flow/common/write_sdc.tcl $$(wildcard constraints/$$($(1)_NAME)/*.sdc),$$($(1)_ECO_KEYS)/final.key))
$$($(1)_ECO_RUN)/handoff_sdc/func.sdc: $$($(1)_ECO_KEYS)/handoff_sdc.key $$($(1)_ECO_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	$$(foreach mode,$$(HANDOFF_MODES),HANDOFF_SDC_SOURCE=$$(abspath constraints/$$($(1)_NAME)/$$(mode).sdc) \
	  HANDOFF_SDC_OUT=$$(@D)/$$(mode).sdc \
	  $$(call flow_script,$$($(1)_ECO_FLOW),$(PROJECT_ROOT)/flow/common/write_sdc.tcl,handoff_sdc_$$(mode)) && ) true

.PHONY: $(1)-eco-handoff-sdc
$(1)-eco-handoff-sdc: $$($(1)_ECO_RUN)/handoff_sdc/func.sdc
endef
$(foreach level,chan eq,$(eval $(call eco_handoff_sdc,$(level))))

ECO_HANDOFF_DIR ?= $(BUILD_DIR)/handoff/rev_$(REVISION)_eco

.PHONY: eco-handoff
eco-handoff: $(foreach level,chan eq,$($(level)_ECO_RUN)/handoff_sdc/func.sdc)
	$(PYTHON) scripts/handoff.py --eco --revision $(REVISION) --out $(ECO_HANDOFF_DIR) --spef $(HANDOFF_SPEF) \
	  --signoff $(SIGNOFF_OUT) --level chan:$(chan_NAME):$(chan_ECO_RUN) --level eq:$(eq_NAME):$(eq_ECO_RUN)
	$(PYTHON) scripts/check_views.py --folder $(ECO_HANDOFF_DIR)/$(chan_NAME)
	$(PYTHON) scripts/check_views.py --folder $(ECO_HANDOFF_DIR)/$(eq_NAME)

# Exceptions of each ECO level's frozen check, generated from its edit list
# and committed beside the revision's sign-off settings. ECO_FROZEN_FLAGS
# =--check only compares the committed files with the edit lists.
ECO_FROZEN_FLAGS ?=

.PHONY: eco-frozen
eco-frozen: $(foreach level,chan eq,$($(level)_ECO_RESULTS)/eco_edits.tcl)
	$(foreach level,chan eq,$(PYTHON) scripts/eco_frozen.py --edits $($(level)_ECO_RESULTS)/eco_edits.tcl \
	  --name $(patsubst $(PROJECT_ROOT)/%,%,$($(level)_ECO_RESULTS))/eco_edits.tcl \
	  --out signoff/$($(level)_NAME)_eco.rev_$(REVISION).frozen.toml $(ECO_FROZEN_FLAGS) && ) true
