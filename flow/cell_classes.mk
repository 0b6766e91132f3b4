ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

CELL_CLASSES_DIR ?= $(BUILD)/cell_classes
CELL_CLASSES_SCRIPT = $(ROOT)/scripts/cell_classes.py
CELL_CLASSES_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_CLASSES_LEFS = $(CELL_CLASSES_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CELL_CLASSES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_CLASSES_MACRO_efb_slice = $(CELL_CLASSES_LEF_DIR)/fakeram_256x128.lef
CELL_CLASSES_MACRO_efb_resolve = $(CELL_CLASSES_LEF_DIR)/fakeram7_64x256.lef
CELL_CLASSES_PARTITIONS = $(BUILD)/efb_top/views/efb_slice.lef $(BUILD)/efb_top/views/efb_resolve.lef
CELL_CLASSES_COMMIT = $(shell git -C $(ROOT) rev-parse --short HEAD)

.PHONY: cell-classes test-cell-classes $(addprefix cell-classes-,efb_slice efb_resolve efb_top-base efb_top-narrow)

# CELLS BY CLASS
# One table a level and revision, from its final DEF, in $(CELL_CLASSES_DIR).
cell-classes: $(addprefix cell-classes-,efb_slice efb_resolve efb_top-base efb_top-narrow)

# $(1) table name, $(2) DEF, $(3) synthesized netlist, $(4) further LEF files, $(5) run
define cell_classes_run
mkdir -p $(CELL_CLASSES_DIR)
python3 $(CELL_CLASSES_SCRIPT) --def $(2) --synth $(3) --lef $(CELL_CLASSES_LEFS) $(4) \
  --run "$(5)" --out $(CELL_CLASSES_DIR)/$(1).rst > $(CELL_CLASSES_DIR)/$(1).log 2>&1; \
  status=$$?; cat $(CELL_CLASSES_DIR)/$(1).log; exit $$status
endef

cell-classes-efb_slice cell-classes-efb_resolve: cell-classes-%:
	$(call cell_classes_run,$*,$(BUILD)/$*/results/final.def,$(BUILD)/$*/synth.v,$(CELL_CLASSES_MACRO_$*),final database of $* counted at commit $(CELL_CLASSES_COMMIT))

cell-classes-efb_top-base cell-classes-efb_top-narrow: cell-classes-efb_top-%:
	$(call cell_classes_run,efb_top-$*,$(BUILD)/efb_top/$*/results/final.def,$(BUILD)/efb_top/synth.v,$(CELL_CLASSES_PARTITIONS),final database of efb_top $* counted at commit $(CELL_CLASSES_COMMIT))

# CHECK OF THE COUNT
# The small case must pass with its known count, and every bad input must
# fail with its own message. absent.def is never committed: it stands for a
# missing database.
CELL_CLASSES_CASES = $(ROOT)/tests/cases/cell_classes
CELL_CLASSES_CASE_LEFS = $(CELL_CLASSES_LEFS) $(CELL_CLASSES_MACRO_efb_slice)
CELL_CLASSES_BAD = \
  absent.def:synth.v:cannot.read \
  truncated.def:synth.v:no.complete.NETS \
  component_count.def:synth.v:COMPONENTS.says.15 \
  component_unparsed.def:synth.v:unparsed.component.line \
  good.def:synth_cut.v:no.complete.module \
  unknown_cell.def:synth.v:of.no.known.class \
  unknown_master.def:synth.v:is.in.no.LEF \
  hold_on_gate.def:synth.v:a.hold.name.on.master \
  hold_dangling.def:synth.v:reaches.no.register \
  slvt_over.def:synth.v:SLVT.cells.are.58.3%

test-cell-classes:
	mkdir -p $(CELL_CLASSES_DIR)
	python3 $(CELL_CLASSES_SCRIPT) --def $(CELL_CLASSES_CASES)/good.def --synth $(CELL_CLASSES_CASES)/synth.v \
	  --lef $(CELL_CLASSES_CASE_LEFS) --run case > $(CELL_CLASSES_DIR)/case_good.log 2>&1 \
	  || { cat $(CELL_CLASSES_DIR)/case_good.log; echo "good: failed, but must pass"; exit 1; }
	grep -q "PASS: 12 cells placed and routed, SLVT 8.3%" $(CELL_CLASSES_DIR)/case_good.log \
	  || { cat $(CELL_CLASSES_DIR)/case_good.log; echo "good: wrong count"; exit 1; }
	@echo "good: passed with its known count"
	@for case in $(CELL_CLASSES_BAD); do \
	  def=$${case%%:*}; rest=$${case#*:}; synth=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(CELL_CLASSES_DIR)/case_$${def%.def}_$${synth%.v}.log; \
	  if python3 $(CELL_CLASSES_SCRIPT) --def $(CELL_CLASSES_CASES)/$$def --synth $(CELL_CLASSES_CASES)/$$synth \
	      --lef $(CELL_CLASSES_CASE_LEFS) --run case > $$log 2>&1; then \
	    echo "$$def with $$synth: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "FAIL: .*$$message" $$log || { cat $$log; echo "$$def with $$synth: failed for another reason"; exit 1; }; \
	  echo "$$def with $$synth: $$(grep FAIL $$log)"; \
	done
