# SYNTHESIS, PLACE AND ROUTE, EQUIVALENCE
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
THREADS ?= 8

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,$(VT_LIST), \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# SYNTHESIS
# $(1) level, $(2) netlist folder
define synth_level
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(ROOT)/constraints/$(1)_func.sdc \
SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
SYNTH_DONT_USE="$(DONT_USE)" \
$(SYNTH_EXE) --run-record $(2)/synth_record.json $(ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 \
  || (tail -20 $(2)/synth.log; exit 1)
endef

# LAYOUT
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
PNR_SCRIPT = $(PNR_EXE) -exit -threads $(THREADS)
# The routed timing ECO, run by the flow's make rules as RUN_SCRIPT.
ECO_SCRIPT = $(ROOT)/tools/eco_routed.tcl

# EQUIVALENCE
# $(1) level, $(2) netlist, $(3) check folder
define equivalence_level
python3 $(ROOT)/tools/eqcheck_run.py --top $(1) --netlist $(2) --folder $(3) \
  --stages $(BUILD)/$(1)/stages --rtl $(RTL_FILES) --libs $(SS_LIBS) $(MACRO_LIBS_$(1)) \
  --threads $(THREADS) > $(3).log 2>&1 || (tail -30 $(3).log; exit 1)
endef

# TOOLS PRESENT
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQCHECK_EXE) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
