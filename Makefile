# Anadyr-EQ build

PROJECT_ROOT := $(CURDIR)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
REVISION     ?= a
NUM_CORES    := 8
PYTHON       ?= python3

include tools/flow.mk
include flow/dont_use.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE
.DEFAULT_GOAL := help

# Levels
chan_NAME := anadyr_chan
eq_NAME   := anadyr_eq
chan_RTL  := $(sort $(wildcard rtl/common/*.sv rtl/chan/*.sv))
eq_RTL    := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/chan/*.sv))

# A revision that names a START_REVISION starts each level from that
# revision's final layout: its netlist, its pins and its scan chains
REVISION_FILE   = flow/revision_$(REVISION).mk
START_REVISION := $(strip $(shell sed -n 's/^START_REVISION *= *//p' $(REVISION_FILE)))

define level_paths
$(1)_DIR     ?= $(BUILD_DIR)/$($(1)_NAME)
$(1)_RUN     ?= $$($(1)_DIR)/rev_$(REVISION)
$(1)_RESULTS  = $$($(1)_RUN)/results
$(1)_KEYS     = $$($(1)_RUN)/keys
ifeq ($(START_REVISION),)
$(1)_NETLIST ?= $$($(1)_DIR)/synth/$($(1)_NAME).v
$(1)_START    =
else
$(1)_START    = $$($(1)_DIR)/rev_$(START_REVISION)
$(1)_NETLIST ?= $$($(1)_START)/results/6_final.v
endif
$(1)_SDC     ?= $$(firstword $$(wildcard constraints/$($(1)_NAME)/flow.sdc) constraints/$($(1)_NAME)/func.sdc)
$(1)_FLOW     = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$($(1)_NAME)/config.mk \
                PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) REVISION=$(REVISION) \
                NUM_CORES=$(NUM_CORES) SDC_FILE=$$(abspath $$($(1)_SDC)) FLOW_SDC=$$(abspath $$($(1)_SDC)) \
                FLOW_VARIANT=rev_$(REVISION) WORK_HOME=$$($(1)_RUN) \
                RESULTS_DIR=$$($(1)_RUN)/results LOG_DIR=$$($(1)_RUN)/logs \
                REPORTS_DIR=$$($(1)_RUN)/reports OBJECTS_DIR=$$($(1)_RUN)/objects \
                CHAN_VIEWS=$$(CHAN_VIEWS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
                $$(if $$($(1)_START),START_LAYOUT=$$($(1)_START) PIN_REFERENCE_DEF=$$($(1)_START)/results/6_final.def \
                  SCAN_CHAIN_REFERENCE=$$($(1)_START)/reports/scan_chains.rpt)
endef
$(foreach level,chan eq,$(eval $(call level_paths,$(level))))
CHAN_VIEWS = $(chan_RUN)/views

# Stage keys: a key holds the hash of its stage's inputs and is rewritten
# only when that hash changes, so a stage reruns on a change of content,
# never of a date. $1 key, $2 files hashed, $3 files hashed and made first,
# $4 settings hashed as text. Each call hashes into a file of its own, so
# that two make calls can check a shared key side by side.
define stage_key
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { echo 'cores $(NUM_CORES) $(4)'; cat $(2) $(3) /dev/null; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

# The revision's outline reaches each level through its own lines only
chan_OUTLINE := $(shell grep '^export CHAN_' $(REVISION_FILE))
eq_OUTLINE   := $(shell grep '^export EQ_' $(REVISION_FILE))

FLOORPLAN_SCRIPTS = tools/flow.mk flow/dont_use.mk \
                    $(addprefix flow/common/,set_rc.tcl check_sdc.tcl checks.tcl scan_swap.tcl tapcell.tcl post_floorplan.tcl post_pdn.tcl pins_reference.tcl)
GLOBAL_PLACE_SCRIPTS = $(addprefix flow/common/,checks.tcl scan_stitch.tcl post_global_place.tcl)

# The start layout's pins and chain report, hashed into the floorplan key
start_files = $(if $($(1)_START),$($(1)_START)/results/6_final.def $($(1)_START)/reports/scan_chains.rpt)
DETAIL_PLACE_SCRIPTS = $(addprefix flow/common/,checks.tcl post_detail_place.tcl)
CTS_SCRIPTS = $(addprefix flow/common/,checks.tcl hold_classes.tcl pre_cts.tcl post_cts.tcl)
ROUTE_SCRIPTS = $(addprefix flow/common/,checks.tcl post_route.tcl)
FINAL_SCRIPTS = $(addprefix flow/common/,checks.tcl post_final.tcl)

$(eval $(call stage_key,$(chan_DIR)/synth.key,$(chan_RTL) $(wildcard tools/synth.tcl) tools/flow.mk $(wildcard constraints/anadyr_chan/*.sdc)))
$(eval $(call stage_key,$(chan_KEYS)/floorplan.key,$(FLOORPLAN_SCRIPTS) $(wildcard flow/anadyr_chan/*) $(wildcard constraints/anadyr_chan/*.sdc) $(call start_files,chan),$(chan_NETLIST),$(chan_OUTLINE)))
$(eval $(call stage_key,$(chan_KEYS)/global_place.key,$(GLOBAL_PLACE_SCRIPTS),$(chan_KEYS)/floorplan.key))
$(eval $(call stage_key,$(chan_KEYS)/place.key,$(DETAIL_PLACE_SCRIPTS),$(chan_KEYS)/global_place.key))
$(eval $(call stage_key,$(chan_KEYS)/cts.key,$(CTS_SCRIPTS),$(chan_KEYS)/place.key))
$(eval $(call stage_key,$(chan_KEYS)/grt.key,,$(chan_KEYS)/cts.key))
$(eval $(call stage_key,$(chan_KEYS)/route.key,$(ROUTE_SCRIPTS),$(chan_KEYS)/grt.key))
$(eval $(call stage_key,$(chan_KEYS)/final.key,$(FINAL_SCRIPTS),$(chan_KEYS)/route.key))
$(eval $(call stage_key,$(chan_KEYS)/views.key,flow/common/write_views.tcl,$(chan_KEYS)/final.key))

# The top's synthesis reads the partition's slow view, so the views are
# written before it, not only keyed
$(eval $(call stage_key,$(eq_DIR)/synth.key,$(eq_RTL) $(wildcard tools/synth.tcl) tools/flow.mk $(wildcard constraints/anadyr_eq/*.sdc),$(chan_KEYS)/views.key $(CHAN_VIEWS)/anadyr_chan.lef))
$(eval $(call stage_key,$(eq_KEYS)/floorplan.key,$(FLOORPLAN_SCRIPTS) $(wildcard flow/anadyr_eq/*) $(wildcard constraints/anadyr_eq/*.sdc) $(call start_files,eq),$(eq_NETLIST) $(chan_KEYS)/views.key,$(eq_OUTLINE)))
$(eval $(call stage_key,$(eq_KEYS)/global_place.key,$(GLOBAL_PLACE_SCRIPTS),$(eq_KEYS)/floorplan.key))
$(eval $(call stage_key,$(eq_KEYS)/place.key,$(DETAIL_PLACE_SCRIPTS),$(eq_KEYS)/global_place.key))
$(eval $(call stage_key,$(eq_KEYS)/cts.key,$(CTS_SCRIPTS),$(eq_KEYS)/place.key))
$(eval $(call stage_key,$(eq_KEYS)/grt.key,,$(eq_KEYS)/cts.key))
$(eval $(call stage_key,$(eq_KEYS)/route.key,$(ROUTE_SCRIPTS),$(eq_KEYS)/grt.key))
$(eval $(call stage_key,$(eq_KEYS)/final.key,$(FINAL_SCRIPTS),$(eq_KEYS)/route.key))

# Synthesis, floorplan, global and detailed placement of one level; $2 lists
# what its floorplan needs first
define level_stages
ifneq ($$(origin $(1)_NETLIST),command line)
ifeq ($$($(1)_START),)
$$($(1)_NETLIST): $$($(1)_DIR)/synth.key
	$$(call synth_command,$($(1)_NAME))
else
$$($(1)_NETLIST): FORCE
	$$(MAKE) --no-print-directory REVISION=$(START_REVISION) $(1)-final
endif
endif

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_KEYS)/floorplan.key $(2)
	@mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$(@D)/1_2_yosys.v
	echo "source $$(abspath $$($(1)_SDC))" > $$(@D)/1_2_yosys.sdc
	$$(call flow_command,$$($(1)_FLOW),do-1_synth)
	$$(call flow_script,$$($(1)_FLOW),$(PROJECT_ROOT)/flow/common/check_sdc.tcl,1_check_sdc)
	$$(call flow_command,$$($(1)_FLOW),do-floorplan)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_KEYS)/global_place.key $$($(1)_RESULTS)/2_floorplan.odb
	$$(call flow_command,$$($(1)_FLOW),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_KEYS)/place.key $$($(1)_RESULTS)/3_3_place_gp.odb
	$$(call flow_command,$$($(1)_FLOW),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_KEYS)/cts.key $$($(1)_RESULTS)/3_place.odb
	$$(call flow_command,$$($(1)_FLOW),do-4_1_cts do-4_cts)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_KEYS)/grt.key $$($(1)_RESULTS)/4_cts.odb
	$$(call flow_command,$$($(1)_FLOW),do-5_1_grt)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_KEYS)/route.key $$($(1)_RESULTS)/5_1_grt.odb
	$$(call flow_command,$$($(1)_FLOW),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_KEYS)/final.key $$($(1)_RESULTS)/5_route.odb
	$$(call flow_command,$$($(1)_FLOW),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-check-floorplan $(1)-check-final
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.gds

$(1)-check-floorplan: $$($(1)_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $($(1)_NAME) --revision $(REVISION) \
	  --def $$($(1)_RESULTS)/3_place.def $(3)

$(1)-check-final: $$($(1)_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --level $($(1)_NAME) --revision $(REVISION) --stage final \
	  --def $$($(1)_RESULTS)/6_final.def $(3)
endef

$(eval $(call level_stages,chan,,))
$(eval $(call level_stages,eq,$(CHAN_VIEWS)/anadyr_chan.lef,--lef $(CHAN_VIEWS)/anadyr_chan.lef))

# Own simulation checks: scan shift through every chain, four-state reset
include tools/sim.mk

# Own timing check across both levels
include tools/checks.mk

# ECO of the released layouts
include flow/eco.mk

# Partition views for the top, from the finished partition, one session a corner
$(CHAN_VIEWS)/anadyr_chan.lef: $(chan_KEYS)/views.key $(chan_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(foreach corner,fast typ slow,VIEW_CORNER=$(corner) VIEW_DIR=$(CHAN_VIEWS) \
	  $(call flow_script,$(chan_FLOW),$(PROJECT_ROOT)/flow/common/write_views.tcl,views_$(corner)) && ) true
	cp $(chan_RESULTS)/6_final.gds $(CHAN_VIEWS)/anadyr_chan.gds

.PHONY: chan-views
chan-views: $(CHAN_VIEWS)/anadyr_chan.lef

# Views of the top for the hand-off, written as the partition's are. The
# top's flow settings name no typical libraries, so this session is given
# them. It also takes its own thread count, because NUM_CORES is part of
# every stage key and a change of it would rebuild both levels.
EQ_VIEWS         = $(eq_RUN)/views
EQ_VIEW_SDC      = constraints/anadyr_eq/func.sdc
EQ_VIEW_THREADS ?= 3
EQ_TYP_LIB_FILES = $$(TC_NLDM_LIB_FILES) $(CHAN_VIEWS)/anadyr_chan_typ.lib
$(eval $(call stage_key,$(eq_KEYS)/views.key,flow/common/write_views.tcl,$(eq_KEYS)/final.key,$(EQ_VIEW_SDC)))

$(EQ_VIEWS)/anadyr_eq.lef: $(eq_KEYS)/views.key $(eq_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(foreach corner,fast typ slow,VIEW_CORNER=$(corner) VIEW_DIR=$(EQ_VIEWS) VIEW_SDC=$(abspath $(EQ_VIEW_SDC)) \
	  $(call flow_script,$(eq_FLOW) NUM_CORES=$(EQ_VIEW_THREADS) TYP_LIB_FILES='$(EQ_TYP_LIB_FILES)',$(PROJECT_ROOT)/flow/common/write_views.tcl,views_$(corner)) && ) true

.PHONY: eq-views
eq-views: $(EQ_VIEWS)/anadyr_eq.lef

# Committed views: the LEF and the Liberty at each corner of both levels,
# copied from the build of the revision. Each sign-off run compares them with
# the build ([[rebuilt]] in the revision's sign-off settings).
VIEWS_DIR = views/rev_$(REVISION)
VIEW_FILES = $(foreach name,$(chan_NAME) $(eq_NAME),$(name).lef $(foreach corner,slow typ fast,$(name)_$(corner).lib))

.PHONY: views
views: $(CHAN_VIEWS)/anadyr_chan.lef $(EQ_VIEWS)/anadyr_eq.lef
	@mkdir -p $(VIEWS_DIR)
	cp $(foreach file,$(filter anadyr_chan%,$(VIEW_FILES)),$(CHAN_VIEWS)/$(file)) $(VIEWS_DIR)/
	cp $(foreach file,$(filter anadyr_eq%,$(VIEW_FILES)),$(EQ_VIEWS)/$(file)) $(VIEWS_DIR)/

# Each mode's constraints resolved on the final layout, for the hand-off
HANDOFF_MODES = func shift
define handoff_sdc
$$(eval $$(call stage_key,$$($(1)_KEYS)/handoff_sdc.key,flow/common/write_sdc.tcl $$(wildcard constraints/$$($(1)_NAME)/*.sdc),$$($(1)_KEYS)/final.key))
$$($(1)_RUN)/handoff_sdc/func.sdc: $$($(1)_KEYS)/handoff_sdc.key $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	$$(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_SOURCE=$$(abspath constraints/$$($(1)_NAME)/$$(mode).sdc) \
	  HANDOFF_SDC_OUT=$$(@D)/$$(mode).sdc \
	  $$(call flow_script,$$($(1)_FLOW) NUM_CORES=$(EQ_VIEW_THREADS),$(PROJECT_ROOT)/flow/common/write_sdc.tcl,handoff_sdc_$$(mode)) && ) true

.PHONY: $(1)-handoff-sdc
$(1)-handoff-sdc: $$($(1)_RUN)/handoff_sdc/func.sdc
endef
$(foreach level,chan eq,$(eval $(call handoff_sdc,$(level))))
HANDOFF_SDC = $(foreach level,chan eq,$($(level)_RUN)/handoff_sdc/func.sdc)

# Hand-off folder of both levels from the final layouts, their views, the
# sign-off command's parasitics and the constraints, and the same of the
# revision's ECO (release 1.1). It starts no stage of the flow but the
# resolved constraints, and fails on any input that is missing. HANDOFF_SPEF=flow takes the flow's single SPEF in place of the
# parasitics at each corner.
HANDOFF_DIR  ?= $(BUILD_DIR)/handoff/rev_$(REVISION)
HANDOFF_SPEF ?= signoff

.PHONY: handoff
handoff: $(HANDOFF_SDC)
	$(PYTHON) scripts/handoff.py --revision $(REVISION) --out $(HANDOFF_DIR) --spef $(HANDOFF_SPEF) --signoff $(SIGNOFF_OUT) \
	  --level chan:$(chan_NAME):$(chan_RUN) --level eq:$(eq_NAME):$(eq_RUN)
	$(PYTHON) scripts/check_views.py --folder $(HANDOFF_DIR)/$(chan_NAME)
	$(PYTHON) scripts/check_views.py --folder $(HANDOFF_DIR)/$(eq_NAME)
	$(MAKE) --no-print-directory REVISION=$(REVISION) eco-handoff

# The views check against damaged copies of a hand-off folder
.PHONY: test-check-views
test-check-views:
	$(PYTHON) scripts/test_check_views.py --folder $(HANDOFF_DIR)/$(chan_NAME) --out $(BUILD_DIR)/checks/check_views

# Pins of revision B against revision A: west and south pins keep their
# place, north pins move with the north edge
COMPARE_PINS_DIR ?= $(BUILD_DIR)/checks/compare_pins

.PHONY: chan-compare-pins eq-compare-pins test-compare-pins
chan-compare-pins:
	$(PYTHON) scripts/compare_pins.py $(chan_DIR)/rev_a/results/6_final.def $(chan_DIR)/rev_b/results/6_final.def

eq-compare-pins:
	$(PYTHON) scripts/compare_pins.py $(eq_DIR)/rev_a/results/6_final.def $(eq_DIR)/rev_b/results/6_final.def

# The pin tables of the integration notes, from both revisions' final top
.PHONY: pin-table
pin-table:
	$(PYTHON) scripts/pin_table.py --rev-a $(eq_DIR)/rev_a/results/6_final.def --rev-b $(eq_DIR)/rev_b/results/6_final.def \
	  --out doc/pins_anadyr_eq.rst $(PIN_TABLE_FLAGS)

# Each level's revision A layout and damaged copies of it
test-compare-pins:
	@status=0; \
	$(PYTHON) scripts/test_compare_pins.py --def $(chan_DIR)/rev_a/results/6_final.def --out $(COMPARE_PINS_DIR)/$(chan_NAME) || status=1; \
	$(PYTHON) scripts/test_compare_pins.py --def $(eq_DIR)/rev_a/results/6_final.def --out $(COMPARE_PINS_DIR)/$(eq_NAME) || status=1; \
	exit $$status

# Continuous integration: the partition through global placement with its
# checks, the floorplan check and its own test, and the equivalence of the
# placed netlist with the RTL
.PHONY: ci-flow ci-equivalence
ci-flow: $(chan_RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --level anadyr_chan --revision $(REVISION) --stage global \
	  --def $(chan_RESULTS)/3_3_place_gp.def
	$(PYTHON) scripts/test_check_floorplan.py --stage global --def $(chan_RESULTS)/3_3_place_gp.def

EQUIV_DIR = $(chan_RUN)/equivalence
ci-equivalence: $(chan_RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	$(call equiv_job,anadyr_chan,$(chan_RESULTS)/3_3_place_gp.v,$(EQUIV_DIR),$(chan_DIR)/synth)
	$(call equiv_command,$(EQUIV_DIR))

# Layout pictures for the documents
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256,$(ASAP7_DIR)/lef/$(macro).lef)

.PHONY: pictures
ALL_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) PICTURE_LEFS="$(4)" \
          PICTURE_HIDDEN="$(5)" openroad -no_init -exit flow/common/pictures.tcl && $(PYTHON) scripts/png_palette.py $(2) $(6)
PICTURE_SUFFIX = $(if $(filter a,$(REVISION)),,_rev_$(REVISION))
pictures: $(chan_RESULTS)/6_final.gds $(eq_RESULTS)/6_final.gds
	$(call picture,$(chan_RESULTS)/6_final.def,doc/images/anadyr_chan_routed$(PICTURE_SUFFIX).png,400,$(PICTURE_LEFS),M1 V1 M7 M8 M9 V6 V7 V8)
	$(call picture,$(eq_RESULTS)/6_final.def,doc/images/anadyr_eq_routed$(PICTURE_SUFFIX).png,1000,$(PICTURE_LEFS) $(CHAN_VIEWS)/anadyr_chan.lef,M1 V1 M2 V2 M3 V3 M4 V4)

.PHONY: help
help:
	@echo "targets: chan-synth chan-floorplan chan-global-place chan-place chan-cts chan-grt chan-route chan-final"
	@echo "         chan-views chan-check-floorplan chan-check-final"
	@echo "         eq-synth eq-floorplan eq-global-place eq-place eq-cts eq-grt eq-route eq-final eq-check-floorplan eq-check-final"
	@echo "         eq-views views handoff chan-handoff-sdc eq-handoff-sdc test-check-views pin-table"
	@echo "         chan-scan-shift eq-scan-shift test-scan-shift xreset xreset-netlist test-xreset"
	@echo "         flat-timing test-flat-timing chan-compare-pins eq-compare-pins test-compare-pins"
	@echo "         final-checks signoff ci ci-flow ci-equivalence pictures tools-versions"
	@echo "         eco-src eco-synth chan-eco-edits chan-eco eq-eco eco-views eco-designs eco-frozen eco-checks"
	@echo "         chan-eco-equivalence test-eco-cones eco-handoff eco-pictures"
	@echo "variables: REVISION=$(REVISION) (a or b), HANDOFF_SPEF=$(HANDOFF_SPEF) (signoff or flow),"
	@echo "           SIGNOFF_FLAGS (for example --release), SIGNOFF_JOBS=$(SIGNOFF_JOBS),"
	@echo "           ECO_PATCH_DIR=$(ECO_PATCH_DIR), ECO_THREADS=$(ECO_THREADS)"

# Every check that CI runs, with a summary line
.PHONY: ci
ci:
	bash scripts/ci.sh

# Own checks on the final layouts of the revision: floorplan, scan shift
# through every chain, four-state reset of the netlists, flat timing by
# corner on the sign-off command's parasitics, and for a revision that keeps
# another's pins, the pin comparison at both levels
FINAL_NETLISTS = CHAN_SCAN_NETLIST=$(chan_RESULTS)/6_final.v EQ_SCAN_NETLIST=$(eq_RESULTS)/6_final.v

.PHONY: final-checks
final-checks:
	@status=0; \
	for target in chan-check-final eq-check-final "chan-scan-shift $(FINAL_NETLISTS)" "eq-scan-shift $(FINAL_NETLISTS)" \
	  "xreset-netlist $(FINAL_NETLISTS)" flat-timing \
	  $(if $(START_REVISION),chan-compare-pins eq-compare-pins "pin-table PIN_TABLE_FLAGS=--check"); do \
	  echo "final-checks: $$target"; \
	  if $(MAKE) --no-print-directory REVISION=$(REVISION) $$target; then results="$$results\n  pass  $${target%% *}"; \
	  else status=1; results="$$results\n  FAIL  $${target%% *}"; fi; \
	done; \
	echo -e "final-checks, revision $(REVISION):$$results"; exit $$status

# Every level of both revisions and of their ECOs built from the committed
# files and signed off whole, partition before top, revision A first and each
# revision's release 1.0 ahead of its ECO. The own checks of a revision's
# final and ECO layouts follow its sign-off runs, because flat timing reads
# their parasitics. A failed run or check does not stop the others, and every
# verdict and check result is printed at the end. SIGNOFF_FLAGS adds options
# such as --release or --record.
SIGNOFF_JOBS   ?= 12
SIGNOFF_FLAGS  ?=
SIGNOFF_LEVELS  = $(chan_NAME) $(eq_NAME) $(chan_NAME)_eco $(eq_NAME)_eco
SIGNOFF_CHECKS  = final-checks eco-checks
SIGNOFF_CHECKS_DIR = $(BUILD_DIR)/checks

# Start the checks through CHECKS_MAKE, not $(MAKE), so that make -n prints
# the loop below instead of running the sign-off command
CHECKS_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory REVISION=a eq-final eq-views eq-eco
	$(MAKE) --no-print-directory REVISION=b eq-final eq-views eq-eco
	$(MAKE) --no-print-directory eco-designs
	$(MAKE) --no-print-directory REVISION=a eco-frozen ECO_FROZEN_FLAGS=--check
	$(MAKE) --no-print-directory REVISION=b eco-frozen ECO_FROZEN_FLAGS=--check
	@status=0; verdicts=; mkdir -p $(SIGNOFF_OUT) $(SIGNOFF_CHECKS_DIR); \
	for revision in a b; do \
	  for level in $(SIGNOFF_LEVELS); do \
	    log=$(SIGNOFF_OUT)/$$level-rev_$$revision.log; \
	    echo "signoff: $$level, revision $$revision (log $$log)"; \
	    signoff run signoff/$$level.toml -D revision=rev_$$revision -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	      --out $(SIGNOFF_OUT)/$$level-rev_$$revision > $$log 2>&1 || status=1; \
	    verdict=$$(grep -E '^SIGNOFF ' $$log | tail -n 1); \
	    [ -n "$$verdict" ] || { verdict="no verdict"; status=1; }; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	    verdicts="$$verdicts\n  $$level revision $$revision: $$verdict"; \
	  done; \
	  for checks in $(SIGNOFF_CHECKS); do \
	    log=$(SIGNOFF_CHECKS_DIR)/$$checks-rev_$$revision.log; \
	    echo "signoff: $$checks, revision $$revision (log $$log)"; \
	    if $(CHECKS_MAKE) REVISION=$$revision $$checks > $$log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	    lines=$$(awk -v head="$$checks, revision $$revision:" '$$0 == head { found = 1; next } found && /^  / { print "  " $$0 }' $$log); \
	    [ -n "$$lines" ] || { result="FAIL, no check results in the log"; status=1; }; \
	    verdicts="$$verdicts\n  $$checks revision $$revision: $$result$${lines:+\n$$lines}"; \
	  done; \
	done; \
	echo -e "signoff verdicts and own checks:$$verdicts"; exit $$status
