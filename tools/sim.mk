# Simulation command lines and checks

SIM_EXE     ?= poppy
SIM_THREADS := 3
SIM_SEED    ?= 1
SIM_BUILD   ?= $(BUILD_DIR)/sim
SIM_MODELS  := $(addprefix $(PROJECT_ROOT)/sim/,ICGx1_ASAP7_75t_L.sv fakeram_256x128.sv fakeregfile_64x64.sv fakeram7_64x256.sv)
TB_PACKAGE  := $(PROJECT_ROOT)/tb/anadyr_eq_tb_pkg.sv

# One run: $1 file lists, $2 top, $3 options and plusargs
sim_command = $(SIM_EXE) sim $(addprefix -f ,$(1)) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
              --seed $(SIM_SEED) $(3)

# Scan shift on stitched netlists
CHAN_SCAN_NETLIST ?= $(chan_RESULTS)/3_place.v
CHAN_SCAN_REPORT  ?= $(dir $(chan_RESULTS))reports/scan_chains.rpt
EQ_SCAN_NETLIST   ?= $(eq_RESULTS)/3_place.v
EQ_SCAN_REPORT    ?= $(dir $(eq_RESULTS))reports/scan_chains.rpt
SCAN_DIR           = $(SIM_BUILD)/scan/rev_$(REVISION)
SCAN_BENCH        := $(TB_PACKAGE) $(PROJECT_ROOT)/tb/scan/scan_shift_check.sv

$(SCAN_DIR)/cells.f: scripts/scan_shift.py sim/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py cells --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --own sim/ICGx1_ASAP7_75t_L.sv --out $(SCAN_DIR)/cells.v --list $@

# $1 level, $2 netlists, $3 folder, $4 arguments of the expected lengths
define scan_shift
	@mkdir -p $(3)
	@for netlist in $(2); do test -f $$netlist || { echo "scan shift: no netlist $$netlist"; exit 1; }; done
	$(PYTHON) scripts/scan_shift.py expect $(4) --out $(3)/expect.args
	printf '%s\n' $(SIM_MODELS) $(abspath $(2)) $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/$(1)_scan_tb.sv > $(3)/files.f
	$(call sim_command,$(SCAN_DIR)/cells.f $(3)/files.f $(3)/expect.args,$(1)_scan_tb,-nospecify) 2>&1 | tee $(3)/shift.log
	@grep -q '^SCAN PASS' $(3)/shift.log
endef

.PHONY: chan-scan-shift eq-scan-shift test-scan-shift
chan-scan-shift: $(SCAN_DIR)/cells.f
	$(call scan_shift,anadyr_chan,$(CHAN_SCAN_NETLIST),$(SCAN_DIR)/anadyr_chan,--report $(CHAN_SCAN_REPORT))

eq-scan-shift: $(SCAN_DIR)/cells.f
	$(call scan_shift,anadyr_eq,$(CHAN_SCAN_NETLIST) $(EQ_SCAN_NETLIST),$(SCAN_DIR)/anadyr_eq,\
	  --report $(EQ_SCAN_REPORT) --partition-report $(CHAN_SCAN_REPORT) --partitions 8)

# The partition check against damaged copies of its netlist
SCAN_DAMAGED = $(SCAN_DIR)/damaged

test-scan-shift: $(SCAN_DIR)/cells.f
	rm -rf $(SCAN_DAMAGED) && mkdir -p $(SCAN_DAMAGED)
	$(PYTHON) scripts/test_scan_shift.py damage --netlist $(CHAN_SCAN_NETLIST) --out $(SCAN_DAMAGED)
	$(PYTHON) scripts/scan_shift.py expect --report $(CHAN_SCAN_REPORT) --out $(SCAN_DAMAGED)/expect.args
	while read name netlist; do \
	  echo "test-scan-shift: $$name"; \
	  printf '%s\n' $(SIM_MODELS) $$netlist $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/anadyr_chan_scan_tb.sv \
	    > $(SCAN_DAMAGED)/$$name.f; \
	  $(call sim_command,$(SCAN_DIR)/cells.f $(SCAN_DAMAGED)/$$name.f $(SCAN_DAMAGED)/expect.args,anadyr_chan_scan_tb,-nospecify) \
	    > $(SCAN_DAMAGED)/$$name.log 2>&1; \
	  echo $$? > $(SCAN_DAMAGED)/$$name.status; \
	done < $(SCAN_DAMAGED)/cases.txt
	$(PYTHON) scripts/test_scan_shift.py judge --out $(SCAN_DAMAGED)

# Four-state reset check of the RTL from an all-X start
XRESET_DIR = $(SIM_BUILD)/xreset
design_files = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json

# $1 level, $2 run name, $3 plusargs, $4 substitute for rtl/common/clock_gate.sv
define xreset_run
	@mkdir -p $(XRESET_DIR)
	$(call design_files,$(1)) | sed 's#^rtl/common/clock_gate.sv$$#$(if $(4),$(4),&)#' > $(XRESET_DIR)/$(2).f
	printf '%s\n' $(SIM_MODELS) $(TB_PACKAGE) $(PROJECT_ROOT)/tb/xreset/$(1)_xreset_tb.sv >> $(XRESET_DIR)/$(2).f
	$(call sim_command,$(XRESET_DIR)/$(2).f,$(1)_xreset_tb,$(3)) 2>&1 | tee $(XRESET_DIR)/$(2).log
endef

.PHONY: xreset xreset-netlist test-xreset
xreset:
	$(call xreset_run,anadyr_chan,anadyr_chan,)
	@grep -q '^XRESET PASS' $(XRESET_DIR)/anadyr_chan.log
	$(call xreset_run,anadyr_eq,anadyr_eq,)
	@grep -q '^XRESET PASS' $(XRESET_DIR)/anadyr_eq.log

# The same benches on the netlists of the scan check, whose gates resolve no unknown condition as false
xreset-netlist: $(SCAN_DIR)/cells.f
	@mkdir -p $(XRESET_DIR)
	@for netlist in $(CHAN_SCAN_NETLIST) $(EQ_SCAN_NETLIST); do test -f $$netlist || { echo "xreset: no netlist $$netlist"; exit 1; }; done
	printf '%s\n' $(SIM_MODELS) $(abspath $(CHAN_SCAN_NETLIST)) $(TB_PACKAGE) $(PROJECT_ROOT)/tb/xreset/anadyr_chan_xreset_tb.sv \
	  > $(XRESET_DIR)/anadyr_chan_netlist.f
	$(call sim_command,$(SCAN_DIR)/cells.f $(XRESET_DIR)/anadyr_chan_netlist.f,anadyr_chan_xreset_tb,-nospecify) 2>&1 \
	  | tee $(XRESET_DIR)/anadyr_chan_netlist.log
	@grep -q '^XRESET PASS' $(XRESET_DIR)/anadyr_chan_netlist.log
	printf '%s\n' $(SIM_MODELS) $(abspath $(CHAN_SCAN_NETLIST) $(EQ_SCAN_NETLIST)) \
	  $(TB_PACKAGE) $(PROJECT_ROOT)/tb/xreset/anadyr_eq_xreset_tb.sv > $(XRESET_DIR)/anadyr_eq_netlist.f
	$(call sim_command,$(SCAN_DIR)/cells.f $(XRESET_DIR)/anadyr_eq_netlist.f,anadyr_eq_xreset_tb,-nospecify) 2>&1 \
	  | tee $(XRESET_DIR)/anadyr_eq_netlist.log
	@grep -q '^XRESET PASS' $(XRESET_DIR)/anadyr_eq_netlist.log

# Each case must fail: a skipped reset, or clock gates that ignore the reset
XRESET_CASES = anadyr_chan:skip_core:+skip_reset=core anadyr_chan:clock_gate: \
               anadyr_eq:skip_core:+skip_reset=core anadyr_eq:skip_register:+skip_reset=register anadyr_eq:clock_gate:

test-xreset:
	@mkdir -p $(XRESET_DIR)
	sed 's/assign gate_enable = enable | reset;/assign gate_enable = enable;/' rtl/common/clock_gate.sv \
	  > $(XRESET_DIR)/clock_gate_damaged.sv
	@if cmp -s rtl/common/clock_gate.sv $(XRESET_DIR)/clock_gate_damaged.sv; then \
	  echo "test-xreset: the clock gate could not be damaged"; exit 1; fi
	@passed=0; failed=0; \
	for case in $(XRESET_CASES); do \
	  level=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; plusargs=$${rest#*:}; \
	  substitute=; [ $$name = clock_gate ] && substitute=$(XRESET_DIR)/clock_gate_damaged.sv; \
	  files=$(XRESET_DIR)/test_$${level}_$$name.f; log=$(XRESET_DIR)/test_$${level}_$$name.log; \
	  $(call design_files,$$level) | sed "s#^rtl/common/clock_gate.sv\$$#$${substitute:-&}#" > $$files; \
	  printf '%s\n' $(SIM_MODELS) $(TB_PACKAGE) $(PROJECT_ROOT)/tb/xreset/$${level}_xreset_tb.sv >> $$files; \
	  $(call sim_command,$$files,$${level}_xreset_tb,$$plusargs) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^XRESET FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "test-xreset: $$level $$name failed as expected: $$(grep -m1 '^XRESET FAIL' $$log)"; \
	    grep -m3 'unknown:' $$log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "test-xreset: $$level $$name: miss, exit $$status, log $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
