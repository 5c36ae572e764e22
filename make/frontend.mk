# approved library, synthesis, equivalence, testbench and the project's own checks

LANES ?= 16
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR ?= build/synth
SIGNOFF_CONFIG := signoff/illite_gpm.toml

# approved cell library
.PHONY: lib
lib: $(LIB_DIR)/library.json

$(STAMPS)/lib.sha: scripts/restrict_library.py
$(LIB_DIR)/library.json $(LIB_DIR)/approved.txt &: $(STAMPS)/lib.sha
	$(PYTHON) scripts/restrict_library.py --out $(LIB_DIR)

# synthesis
.PHONY: synth
synth: $(NETLIST)

$(STAMPS)/synth.sha: $(RTL) design.json $(SYNTH_SCRIPT) $(FUNC_SDC) $(LIB_DIR)/approved.txt
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LIB_DIR) $(FUNC_SDC) $(LANES) $(SYNTH_THREADS) $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area' $(SYNTH_DIR)/results.txt

# equivalence of the synthesized and the last layout netlist with the RTL
.PHONY: equiv-synth equiv-layout
equiv-synth: $(NETLIST)
	tools/equiv.sh $(NETLIST) build/equiv/synth $(SYNTH_DIR)/stages

equiv-layout:
	tools/equiv.sh $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/2_place.v) build/equiv/layout $(SYNTH_DIR)/stages

# reference model
.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench on the RTL through the sign-off command's own runner
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# own target checks
.PHONY: check-cells check-reset check-scan check-hold check-insertion checks
check-cells: $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(firstword $(wildcard $(PNR_DIR)/final.def) $(PNR_DIR)/2_place.def) \
	  --report build/cell_list.txt

check-reset: $(NETLIST)
	SIM="$(CHECK_SIM)" scripts/reset_x_check.sh rtl
	SIM="$(CHECK_SIM)" scripts/reset_x_check.sh gate $(NETLIST)

check-scan:
	SIM="$(CHECK_SIM)" $(PYTHON) scripts/scan_shift_check.py --netlist $(PNR_DIR)/final.v \
	  --chains $(PNR_DIR)/scan_chains.txt

check-hold:
	$(PYTHON) scripts/check_hold_buffers.py $(PNR_DIR)/final.def

check-insertion:
	INSERTION_DEF=$(PNR_DIR)/final.def INSERTION_SPEF=$(PNR_DIR)/final.spef $(PNR_PYTHON) scripts/clock_insertion.tcl

checks: check-cells check-reset check-scan check-hold check-insertion check-floorplan

# full sign-off of the routed block, at a pinned core count so that runs repeat
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) checks

# continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and constraints
VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/illite_gpm_$(corner).lib)

$(VIEWS_DIR)/illite_gpm_%.lib: $(PNR_DIR)/final.gds flow/views.tcl $(FUNC_SDC) constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
