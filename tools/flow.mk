# Tool command lines

# Versions checked by tools-versions
SYNTH_EXE   = gatesyn
PNR_EXE     = /usr/local/bin/laypnr
SIM_EXE     = poppy
EQUIV_EXE   = eqcheck

# Synthesis of one level ($1); the script writes BUILD_DIR/LEVEL/synth/
synth_command = cd $(PROJECT_ROOT) && BUILD_DIR=$(BUILD_DIR) CHAN_VIEWS=$(CHAN_VIEWS) $(SYNTH_EXE) tools/synth.tcl $(1)

# One stage of the layout flow, run by the place and route tool
flow_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(1) OPENROAD_EXE=$(PNR_EXE) $(2)

# A script in a session of its own, in the flow's environment
flow_script = $(call flow_command,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3))

# Equivalence of a placed netlist with the RTL: $1 level, $2 netlist,
# $3 folder, $4 synthesis folder with the reference of the RTL and the stages
equiv_job = $(PYTHON) tools/equivalence_job.py --level $(1) --netlist $(2) --out $(3) --synth $(4)
equiv_command = cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml

.PHONY: tools-versions
tools-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
