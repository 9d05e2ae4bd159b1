# Flat timing of the top with its partitions, run by the place and route tool

CHECKS_DIR       ?= $(BUILD_DIR)/checks/rev_$(REVISION)
FLAT_STAGE       ?= final
FLAT_DIR          = $(CHECKS_DIR)/flat_timing/$(FLAT_STAGE)
FLAT_THREADS     ?= 3
FLAT_MODES       ?= func shift
FLAT_PARTITIONS  ?= u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7
SIGNOFF_OUT      ?= $(BUILD_DIR)/signoff
FLAT_SCRIPT       = $(PROJECT_ROOT)/flow/common/flat_timing.tcl

# Setup is checked at the slow corner, hold at the fast one
FLAT_CHECKS = slow:setup fast:hold

# Exit status of a session whose worst slack is negative. Input faults and
# crashes end with other codes.
FLAT_MISS_STATUS = 2

# Take libraries and LEFs from the partition's flow settings, asking the
# flow once per make call
chan_flow_value = $(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/anadyr_chan/config.mk PROJECT_ROOT=$(PROJECT_ROOT) REVISION=$(REVISION) print-$(1)))
FLAT_LEFS      = $(eval FLAT_LEFS := $(call chan_flow_value,TECH_LEF) $(call chan_flow_value,SC_LEF) \
                   $(call chan_flow_value,ADDITIONAL_LEFS))$(FLAT_LEFS)
FLAT_slow_LIBS = $(eval FLAT_slow_LIBS := $(call chan_flow_value,SLOW_LIB_FILES))$(FLAT_slow_LIBS)
FLAT_fast_LIBS = $(eval FLAT_fast_LIBS := $(call chan_flow_value,FAST_LIB_FILES))$(FLAT_fast_LIBS)

# Inputs of each level: $1 make prefix, $2 design name. The sign-off
# command's netlist and its parasitics at each corner come first, then the
# flow's final netlist with its one SPEF. FLAT_SIGNOFF_SUFFIX names the
# sign-off runs of another build of the levels, such as _eco for the ECO's
# runs anadyr_chan_eco-rev_a and anadyr_eq_eco-rev_a. Placed levels are copied first,
# because the flow may rewrite them, and their parasitics are estimated.
# The sign-off command names its corners as the kit's Liberty files do.
SIGNOFF_CORNERS = slow:SS fast:FF
signoff_corner  = $(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_CORNERS))))
define flat_inputs
ifeq ($(FLAT_STAGE),place)
$(1)_FLAT_NETLIST = $(FLAT_DIR)/inputs/$(2).v
$(1)_FLAT_DEF     = $(FLAT_DIR)/inputs/$(2).def
$(1)_flat_spef    = $(FLAT_DIR)/inputs/$(2).spef
$(1)_FLAT_SOURCE  = placed layout, estimated parasitics
else ifneq ($(wildcard $(SIGNOFF_OUT)/$(2)$(FLAT_SIGNOFF_SUFFIX)-rev_$(REVISION)/layout/final.v),)
$(1)_FLAT_NETLIST = $(SIGNOFF_OUT)/$(2)$(FLAT_SIGNOFF_SUFFIX)-rev_$(REVISION)/layout/final.v
$(1)_flat_spef    = $(SIGNOFF_OUT)/$(2)$(FLAT_SIGNOFF_SUFFIX)-rev_$(REVISION)/parasitics/$$(call signoff_corner,$$(1)).spef
$(1)_FLAT_SOURCE  = sign-off run $(2)$(FLAT_SIGNOFF_SUFFIX)-rev_$(REVISION), its parasitics at each corner
else
$(1)_FLAT_NETLIST = $$($(1)_RESULTS)/6_final.v
$(1)_flat_spef    = $$($(1)_RESULTS)/6_final.spef
$(1)_FLAT_SOURCE  = the flow's final netlist and its one SPEF, no sign-off run $(2)$(FLAT_SIGNOFF_SUFFIX)-rev_$(REVISION) found
endif
endef
$(eval $(call flat_inputs,chan,anadyr_chan))
$(eval $(call flat_inputs,eq,anadyr_eq))
FLAT_CLOCKS = $(if $(filter place,$(FLAT_STAGE)),ideal,propagated)

# One session: $1 mode, $2 corner, $3 check, $4 report folder, $5 variables
# that replace the inputs above
flat_command = env FLAT_THREADS=$(FLAT_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) FLAT_MISS_STATUS=$(FLAT_MISS_STATUS) \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_$(2)_LIBS)" \
  FLAT_TOP=anadyr_eq FLAT_PARTITION=anadyr_chan FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
  FLAT_TOP_NETLIST=$(eq_FLAT_NETLIST) FLAT_PARTITION_NETLIST=$(chan_FLAT_NETLIST) \
  FLAT_TOP_SPEF=$(call eq_flat_spef,$(2)) FLAT_PARTITION_SPEF=$(call chan_flat_spef,$(2)) \
  FLAT_SDC=$(PROJECT_ROOT)/constraints/anadyr_eq/$(1).sdc \
  FLAT_PARTITION_DERATES=$(PROJECT_ROOT)/constraints/anadyr_chan/derates.sdc \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT_DIR=$(4) $(5) \
  $(PNR_EXE) -no_init -exit $(FLAT_SCRIPT)

# Show the script's own lines and any error from a session's log: $1 log
flat_show = grep -E '^(Flat timing|Error|\[ERROR)' $(1)

# Estimate a placed level's parasitics: $1 DEF, $2 SPEF, $3 more LEFs, $4 log
flat_estimate = status=0; env FLAT_THREADS=$(FLAT_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_LEFS="$(FLAT_LEFS) $(3)" FLAT_LIBS="$(FLAT_slow_LIBS)" \
  FLAT_ESTIMATE_DEF=$(1) FLAT_ESTIMATE_SPEF=$(2) $(PNR_EXE) -no_init -exit $(FLAT_SCRIPT) > $(4) 2>&1 || status=$$?; \
  $(call flat_show,$(4)); exit $$status

# Placed levels: copy them and estimate their parasitics
ifeq ($(FLAT_STAGE),place)
flat-inputs: FORCE
	@mkdir -p $(FLAT_DIR)/inputs
	cp $(chan_RESULTS)/3_place.v $(chan_FLAT_NETLIST)
	cp $(chan_RESULTS)/3_place.def $(chan_FLAT_DEF)
	cp $(eq_RESULTS)/3_place.v $(eq_FLAT_NETLIST)
	cp $(eq_RESULTS)/3_place.def $(eq_FLAT_DEF)
	cp $(CHAN_VIEWS)/anadyr_chan.lef $(FLAT_DIR)/inputs/anadyr_chan.lef
	@$(call flat_estimate,$(chan_FLAT_DEF),$(call chan_flat_spef),,$(FLAT_DIR)/inputs/estimate_chan.log)
	@$(call flat_estimate,$(eq_FLAT_DEF),$(call eq_flat_spef),$(FLAT_DIR)/inputs/anadyr_chan.lef,$(FLAT_DIR)/inputs/estimate_eq.log)
else
FLAT_REQUIRED = $(chan_FLAT_NETLIST) $(eq_FLAT_NETLIST) \
                $(sort $(foreach corner,slow fast,$(call chan_flat_spef,$(corner)) $(call eq_flat_spef,$(corner))))
flat-inputs: FORCE
	@for file in $(FLAT_REQUIRED); do \
	  if [ ! -f $$file ]; then echo "flat timing: no $$file, so flat timing cannot run"; exit 1; fi; done
endif

# Sessions, one for each mode and corner. A session that ends on a miss
# and has written its summary passes here, so that every mode and corner is
# timed before flat-timing fails on the miss.
FLAT_SUMMARIES =
define flat_session
FLAT_SUMMARIES += $(FLAT_DIR)/$(1)_$(2)_$(3).summary
$(FLAT_DIR)/$(1)_$(2)_$(3).summary: flat-inputs FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $(1) mode, $(2) corner, $(3)"
	@status=0; $$(call flat_command,$(1),$(2),$(3),$(FLAT_DIR)) > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 || status=$$$$?; \
	  $$(call flat_show,$(FLAT_DIR)/$(1)_$(2)_$(3).log); \
	  if [ $$$$status -eq $(FLAT_MISS_STATUS) ] && grep -q 'MISS$$$$' $$@; then status=0; fi; exit $$$$status
endef
$(foreach mode,$(FLAT_MODES),$(foreach pair,$(FLAT_CHECKS),\
  $(eval $(call flat_session,$(mode),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Write the figures of every session, then fail on each miss of setup or
# hold and on any summary without a verdict. A fault of the inputs has
# already stopped the target.
.PHONY: flat-inputs flat-timing test-flat-timing
.NOTPARALLEL: flat-timing test-flat-timing
flat-timing: $(FLAT_SUMMARIES)
	@{ echo "inputs of the partition: $(chan_FLAT_SOURCE)"; echo "inputs of the top: $(eq_FLAT_SOURCE)"; cat $^; } \
	  > $(FLAT_DIR)/flat_timing.txt
	@echo "flat timing, $(FLAT_STAGE) layouts, clocks $(FLAT_CLOCKS), reports in $(FLAT_DIR):"
	@cat $(FLAT_DIR)/flat_timing.txt
	@echo "flat timing: $$(grep -c 'PASS$$' $(FLAT_DIR)/flat_timing.txt) PASS, $$(grep -c 'MISS$$' $(FLAT_DIR)/flat_timing.txt) MISS" \
	  | tee -a $(FLAT_DIR)/flat_timing.txt
	@awk '/ PASS$$/ { judged++ } \
	  / MISS$$/ { judged++; failed = 1; \
	    printf "flat timing: FAIL, %s missed in mode %s at the %s corner, worst slack %s ps\n", $$3, $$1, $$2, $$6 } \
	  END { if (judged != ARGC - 1) { printf "flat timing: FAIL, %d of %d summaries give a verdict\n", judged, ARGC - 1; failed = 1 } \
	    exit failed }' $^

# Test of the script: intact inputs must be timed, each damaged copy must
# stop the session with a fault that names the damage, and a clock cut
# short must end it on a timing miss
FLAT_TEST_DIR = $(FLAT_DIR)/test
FLAT_CASES    = intact seven_copies short_partition_spef short_top_spef unlinked_partition no_clock tight_clock

$(FLAT_TEST_DIR)/intact.result: CASE_TITLE = intact inputs
$(FLAT_TEST_DIR)/seven_copies.result: CASE_TITLE = partition parasitics read for seven of the eight copies
$(FLAT_TEST_DIR)/seven_copies.result: CASE_INPUTS = FLAT_PARTITIONS="$(wordlist 1,7,$(FLAT_PARTITIONS))"
$(FLAT_TEST_DIR)/seven_copies.result: CASE_FAULT = u_chan7 is a copy of anadyr_chan, but no parasitics are read for it
$(FLAT_TEST_DIR)/short_partition_spef.result: CASE_TITLE = partition SPEF with every second net left out
$(FLAT_TEST_DIR)/short_partition_spef.result: CASE_DAMAGE = awk -f $(FLAT_TEST_DIR)/halve.awk $(call chan_flat_spef,slow) > $(FLAT_TEST_DIR)/short_partition_spef/anadyr_chan.spef
$(FLAT_TEST_DIR)/short_partition_spef.result: CASE_INPUTS = FLAT_PARTITION_SPEF=$(FLAT_TEST_DIR)/short_partition_spef/anadyr_chan.spef
$(FLAT_TEST_DIR)/short_partition_spef.result: CASE_FAULT = driven nets of u_chan0 unannotated
$(FLAT_TEST_DIR)/short_top_spef.result: CASE_TITLE = top SPEF with every second net left out
$(FLAT_TEST_DIR)/short_top_spef.result: CASE_DAMAGE = awk -f $(FLAT_TEST_DIR)/halve.awk $(call eq_flat_spef,slow) > $(FLAT_TEST_DIR)/short_top_spef/anadyr_eq.spef
$(FLAT_TEST_DIR)/short_top_spef.result: CASE_INPUTS = FLAT_TOP_SPEF=$(FLAT_TEST_DIR)/short_top_spef/anadyr_eq.spef
$(FLAT_TEST_DIR)/short_top_spef.result: CASE_FAULT = driven nets of top unannotated
$(FLAT_TEST_DIR)/unlinked_partition.result: CASE_TITLE = top netlist with u_chan3 on a module that was not read
$(FLAT_TEST_DIR)/unlinked_partition.result: CASE_DAMAGE = sed 's/^\( *\)anadyr_chan u_chan3 /\1anadyr_chan_spare u_chan3 /' $(eq_FLAT_NETLIST) > $(FLAT_TEST_DIR)/unlinked_partition/anadyr_eq.v
$(FLAT_TEST_DIR)/unlinked_partition.result: CASE_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TEST_DIR)/unlinked_partition/anadyr_eq.v
$(FLAT_TEST_DIR)/unlinked_partition.result: CASE_FAULT = does not link
$(FLAT_TEST_DIR)/no_clock.result: CASE_TITLE = constraints without a clock
$(FLAT_TEST_DIR)/no_clock.result: CASE_DAMAGE = printf '' > $(FLAT_TEST_DIR)/no_clock/empty.sdc
$(FLAT_TEST_DIR)/no_clock.result: CASE_INPUTS = FLAT_SDC=$(FLAT_TEST_DIR)/no_clock/empty.sdc
$(FLAT_TEST_DIR)/no_clock.result: CASE_FAULT = no setup slack can be read

# Intact layouts timed against a core clock period of 800 ps must end on a
# setup miss, with no fault of the inputs. The copied mode file is given the
# folder of the constraints that it sources.
$(FLAT_TEST_DIR)/tight_clock.result: CASE_TITLE = functional constraints with the core clock period cut to 800 ps
$(FLAT_TEST_DIR)/tight_clock.result: CASE_DAMAGE = sed -e 's|^set constraints_dir .*|set constraints_dir $(PROJECT_ROOT)/constraints/anadyr_eq|' \
  -e 's/^set core_period .*/set core_period 800/' $(PROJECT_ROOT)/constraints/anadyr_eq/func.sdc > $(FLAT_TEST_DIR)/tight_clock/func.sdc
$(FLAT_TEST_DIR)/tight_clock.result: CASE_INPUTS = FLAT_SDC=$(FLAT_TEST_DIR)/tight_clock/func.sdc
$(FLAT_TEST_DIR)/tight_clock.result: CASE_MISS = Flat timing MISS: setup in mode func at the slow corner

# Leave out every second net of a SPEF, keeping its header and name map
$(FLAT_TEST_DIR)/halve.awk: FORCE
	@mkdir -p $(@D)
	@echo '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' > $@

$(FLAT_TEST_DIR)/%.result: flat-inputs $(FLAT_TEST_DIR)/halve.awk FORCE
	@rm -rf $(FLAT_TEST_DIR)/$* && mkdir -p $(FLAT_TEST_DIR)/$*
	@echo "test-flat-timing: $(CASE_TITLE): expecting $(if $(CASE_MISS),a timing miss '$(CASE_MISS)',$(if $(CASE_FAULT),a fault about '$(CASE_FAULT)',figures))"
	@$(or $(CASE_DAMAGE),true)
	@status=0; $(call flat_command,func,slow,setup,$(FLAT_TEST_DIR)/$*,$(CASE_INPUTS)) \
	  > $(FLAT_TEST_DIR)/$*/session.log 2>&1 || status=$$?; \
	if [ -n "$(CASE_MISS)" ]; then \
	  if [ $$status -eq $(FLAT_MISS_STATUS) ] && grep -qF "$(CASE_MISS)" $(FLAT_TEST_DIR)/$*/session.log \
	    && ! grep -q '^Flat timing fault' $(FLAT_TEST_DIR)/$*/session.log && grep -q 'MISS$$' $(FLAT_TEST_DIR)/$*/*.summary; then \
	    verdict="passed: failed on timing as expected: $$(grep -F "$(CASE_MISS)" $(FLAT_TEST_DIR)/$*/session.log | head -n 1)"; \
	  else verdict="miss: exit $$status without the timing miss '$(CASE_MISS)': $$($(call flat_show,$(FLAT_TEST_DIR)/$*/session.log) | tail -n 3)"; fi; \
	elif [ -z "$(CASE_FAULT)" ]; then \
	  if [ $$status -eq 0 ]; then verdict="passed: $$(grep -h '' $(FLAT_TEST_DIR)/$*/*.summary)"; \
	  else verdict="miss: exit $$status on intact inputs: $$($(call flat_show,$(FLAT_TEST_DIR)/$*/session.log) | tail -n 3)"; fi; \
	elif [ $$status -ne 0 ] && grep -qF "$(CASE_FAULT)" $(FLAT_TEST_DIR)/$*/session.log; then \
	  verdict="passed: failed as expected: $$(grep -F "$(CASE_FAULT)" $(FLAT_TEST_DIR)/$*/session.log | head -n 1)"; \
	else verdict="miss: exit $$status without a fault about '$(CASE_FAULT)'"; fi; \
	echo "  $$verdict"; echo "$$verdict" > $@

test-flat-timing: $(foreach case,$(FLAT_CASES),$(FLAT_TEST_DIR)/$(case).result)
	@passed=$$(grep -l '^passed' $^ | wc -l); failed=$$(grep -L '^passed' $^ | wc -l); \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
