# approved library, synthesis, equivalence, testbench and the project's own checks

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SYNTH_DEFINES := $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')).get('defines') or {}; \
  print(','.join(f'{k}={v}' for k, v in d.items()) or '-')")
SYNTH_DIR ?= $(BUILD)/synth

# approved cell library
.PHONY: lib
lib: $(LIB_DIR)/library.json

$(LIB_DIR)/stamps/lib.sha: scripts/restrict_library.py
$(LIB_DIR)/library.json $(LIB_DIR)/approved.txt &: $(LIB_DIR)/stamps/lib.sha
	$(PYTHON) scripts/restrict_library.py --out $(LIB_DIR)

# synthesis
.PHONY: synth
synth: $(NETLIST)

$(STAMPS)/synth.sha: $(RTL) $(DESIGN_JSON) $(SYNTH_SCRIPT) $(FUNC_SDC) $(PERIOD_FILE) $(LIB_DIR)/approved.txt
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LIB_DIR) $(FUNC_SDC) $(SYNTH_DEFINES) $(SYNTH_THREADS) $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area' $(SYNTH_DIR)/results.txt

# equivalence of the synthesized and the last layout netlist with the RTL
.PHONY: equiv-synth equiv-layout
equiv-synth: $(NETLIST)
	tools/equiv.sh $(NETLIST) $(BUILD)/equiv/synth $(SYNTH_DIR)/stages

equiv-layout:
	tools/equiv.sh $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(PNR_DIR)/2_place.v) $(BUILD)/equiv/layout $(SYNTH_DIR)/stages

# reference model
.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench on the RTL through the sign-off command's own runner
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# own target checks
.PHONY: check-cells check-reset check-scan check-hold check-insertion check-spares check-spares-self-test checks
check-cells: $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(NETLIST)
	$(PYTHON) scripts/check_cells.py $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(PNR_DIR)/2_place.def) \
	  --report $(BUILD)/cell_list.txt

check-reset: $(NETLIST)
	SIM="$(CHECK_SIM)" RESET_X_WORK=$(BUILD)/checks/reset_x_rtl scripts/reset_x_check.sh rtl
	SIM="$(CHECK_SIM)" RESET_X_WORK=$(BUILD)/checks/reset_x_gate scripts/reset_x_check.sh gate $(NETLIST)

check-scan:
	SIM="$(CHECK_SIM)" $(PYTHON) scripts/scan_shift_check.py --netlist $(LAYOUT_DIR)/final.v \
	  --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --work $(BUILD)/checks/scan

check-hold:
	$(PYTHON) scripts/check_hold_buffers.py $(LAYOUT_DIR)/final.def

check-insertion:
	INSERTION_DEF=$(LAYOUT_DIR)/final.def INSERTION_SPEF=$(LAYOUT_DIR)/final.spef \
	  INSERTION_REPORT=$(BUILD)/checks/clock_insertion_sinks.txt $(PNR) scripts/clock_insertion.tcl

# spare cells of the release layout, or of the placed one before routing
SPARES_DEF = $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(PNR_DIR)/2_place.def)
SPARES_ARGS = $(SPARES_DEF) --cell $(CELL) --chains $(dir $(SPARES_DEF))scan_chains.txt
SPARES_DIR ?= $(BUILD)/checks/spares

check-spares:
	$(PYTHON) scripts/check_spares.py $(SPARES_ARGS)

# broken copies of the same layout go to SPARES_DIR, and each must fail
check-spares-self-test:
	$(PYTHON) scripts/check_spares.py --self-test $(SPARES_ARGS) --work $(SPARES_DIR)

checks: check-cells check-reset check-scan check-hold check-insertion check-floorplan check-spares

# full sign-off of the routed block, at a pinned core count so that runs repeat
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) checks

# continuous integration
# The steps call make for both products, so this make's exported build folders and core period must not
# reach them. With the period exported, the derivative was synthesized at 667 ps and its spares failed.
.PHONY: ci
ci:
	env -u PRODUCT -u DESIGN_JSON -u LIB_DIR -u NETLIST -u FUNC_SDC -u PNR_DIR -u ECO_DIR -u CORE_PERIOD_PS -u THREADS \
	  bash scripts/ci.sh

# hand-off views: GDS, LEF and netlist, Liberty, SPEF and constraints for each corner, each read back
# The layout (the release layout in LAYOUT_DIR) enters only through a stamp of its files and is never
# remade here, so that a released layout stays as it was built.
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_THREADS ?= 2

# core periods of the product's speed grades, in ps
# The first grade's functional constraints keep the plain name (illite_gpm_func_SS.sdc), and those of each
# further grade carry its period (illite_gpm_func_667_SS.sdc). The timing models are written at the first.
VIEW_PERIODS_16 := 709 667
VIEW_PERIODS_l8 := 709
VIEW_PERIODS ?= $(VIEW_PERIODS_$(PRODUCT))
VIEW_GRADE_MODES := $(addprefix func_,$(wordlist 2,$(words $(VIEW_PERIODS)),$(VIEW_PERIODS)))
VIEW_LAYOUT := $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.gds final.v)
VIEW_LAYOUT_STAMP := $(VIEWS_DIR)/reports/layout.sha
VIEW_INPUTS := $(VIEW_LAYOUT_STAMP) flow/views.tcl flow/common.tcl flow/settings.tcl \
  $(wildcard flow/settings_$(PRODUCT).tcl) scripts/rename_gds_top.py $(FUNC_SDC) constraints/shift.sdc
VIEW_CHECKED := $(VIEWS_DIR)/reports/checked

$(VIEW_LAYOUT_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEW_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: views views-self-test
views: $(VIEW_CHECKED)
	$(PYTHON) scripts/cell_report.py $(LAYOUT_DIR)/final.def --out $(VIEWS_DIR)/cell_report.rst --lib-dir $(LIB_DIR)

# the functional session of a corner extracts the parasitics that the other sessions read, and writes the
# constraints that the model session times the block with
# Every view carries the product's cell name, while the layout keeps the design's.
$(VIEWS_DIR)/$(CELL)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)/reports
	for mode in func shift model $(VIEW_GRADE_MODES); do \
	  log=$(VIEWS_DIR)/reports/views_$${mode}_$*.log; \
	  PNR_DIR=$(LAYOUT_DIR) CELL=$(CELL) VIEW_CORNER=$* VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) \
	    CORE_PERIOD_PS=$(firstword $(VIEW_PERIODS)) THREADS=$(VIEW_THREADS) PYTHON_EXE="$(PYTHON_EXE)" \
	    $(PNR) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

.NOTPARALLEL: $(VIEW_CHECKED)
$(VIEW_CHECKED): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(CELL)_$(corner).lib) $(VIEW_LAYOUT_STAMP) \
  flow/views_check.tcl scripts/check_views.py
	THREADS=$(VIEW_THREADS) $(PYTHON) scripts/check_views.py --cell $(CELL) --views $(VIEWS_DIR) \
	  --def $(LAYOUT_DIR)/final.def --gds $(LAYOUT_DIR)/final.gds --netlist $(LAYOUT_DIR)/final.v --pnr "$(PNR)" \
	  --klayout-python "$(PYTHON_EXE)" --corners $(VIEW_CORNERS) --periods $(VIEW_PERIODS)
	@touch $@

# each check shown failing on a bad input
views-self-test: $(VIEW_CHECKED)
	THREADS=$(VIEW_THREADS) $(PYTHON) scripts/check_views.py --self-test --cell $(CELL) --views $(VIEWS_DIR) \
	  --def $(LAYOUT_DIR)/final.def --gds $(LAYOUT_DIR)/final.gds --pnr "$(PNR)" \
	  --klayout-python "$(PYTHON_EXE)" --corners $(VIEW_CORNERS) --periods $(VIEW_PERIODS)
	$(PYTHON) scripts/cell_report.py --self-test --lib-dir $(LIB_DIR)

# worst paths by class and the SRAM timing of a whole sign-off run, setup at SS and hold at FF
SIGNOFF_RUN ?= build/signoff/$(CELL)
# the number of the sign-off record that SIGNOFF_RUN made, named in the document with SIGNOFF_CONFIG, the
# configuration that made it; the script fails without the record or when the configuration names another run
PATHS_RECORD ?=
PATHS_DIR ?= $(BUILD)/paths
PATHS_THREADS ?= 2

.PHONY: paths
paths:
	@mkdir -p $(PATHS_DIR)
	for corner in SS FF; do \
	  PATHS_RUN=$(SIGNOFF_RUN) PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_DIR)/$$corner \
	    $(PNR_PYTHON) -threads $(PATHS_THREADS) scripts/worst_paths.tcl > $(PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/path_classes.py --slow $(PATHS_DIR)/SS --fast $(PATHS_DIR)/FF --output $(PATHS_DIR)/worst_paths.rst \
	  --record $(PATHS_RECORD) --config $(SIGNOFF_CONFIG)

# content hashes of the release layout and of each metal-only change built on it, to compare a rebuild
# with a released layout (a GDS is hashed with its write dates set to zero)
.PHONY: layout-hashes layout-hash-self-test
layout-hashes:
	$(PYTHON) scripts/layout_hash.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds \
	  $(foreach folder,$(wildcard $(BUILD)/eco_metal/*),$(folder)/final.def $(folder)/final.gds)

layout-hash-self-test:
	$(PYTHON) scripts/layout_hash.py --self-test

# every core_clk setup endpoint below ENDPOINTS_BOUND_PS at SS, by class, on the sign-off run's own session
ENDPOINTS_BOUND_PS ?= 42
.PHONY: endpoints
endpoints:
	@mkdir -p $(PATHS_DIR)
	ENDPOINTS_RUN=$(SIGNOFF_RUN) ENDPOINTS_OUT=$(PATHS_DIR)/endpoints.tsv ENDPOINTS_SLACK_PS=$(ENDPOINTS_BOUND_PS) \
	  $(PNR_PYTHON) -threads $(PATHS_THREADS) scripts/endpoint_classes.tcl > $(PATHS_DIR)/endpoints.log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/endpoints.log; exit 1; }
	$(PYTHON) scripts/endpoint_classes.py $(PATHS_DIR)/endpoints.tsv | tee $(PATHS_DIR)/endpoint_classes.txt

# The surviving clock-gate mutants 2 and 95 of the rank unit (2 and 93 at eight lanes) are proved to
# change no valid result. The other runs put visible faults on the same gates and pass only when a check
# catches them.
# The lane count comes from the product's design description, and without a define it is the RTL's 16.
FORMAL_DIR ?= $(BUILD)/formal
FORMAL_LANE_COUNT := $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')).get('defines') or {}; \
  print(d.get('GPM_LANES', 16))")
FORMAL_UNIT := $(addprefix rtl/,gpm_clock_gate.sv gpm_compare_exchange.sv gpm_sort16.sv gpm_merge32.sv \
  gpm_merge_keep32.sv gpm_rank.sv)
FORMAL_INPUTS := $(FORMAL_UNIT) $(DESIGN_JSON) $(wildcard formal/*.py formal/*.sh formal/*.sv formal/*.v)

# module, stage, fault, then the steady and flush verdicts that must come out
FORMAL_RUN_mutant2 := gpm_sort16 0 reset-low proved proved
FORMAL_RUN_mutant95 := gpm_merge32 2 reset-term-high proved proved
FORMAL_RUN_sort_enable_low := gpm_sort16 0 enable-low disproved any
FORMAL_RUN_merge_enable_low := gpm_merge32 2 enable-low disproved any
FORMAL_RUN_sort_reset_high := gpm_sort16 0 reset-high any disproved
FORMAL_RUNS := mutant2 mutant95 sort_enable_low merge_enable_low sort_reset_high

.PHONY: prove-mutants
prove-mutants: $(foreach run,$(FORMAL_RUNS),$(FORMAL_DIR)/$(run)/result.txt)
	@for run in $(FORMAL_RUNS); do echo "$$run: $$(tr '\n' ';' < $(FORMAL_DIR)/$$run/result.txt)"; done

$(FORMAL_DIR)/%/result.txt: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	FORMAL_LANES=$(FORMAL_LANE_COUNT) formal/check_mutant.sh $(FORMAL_DIR)/$* $(FORMAL_RUN_$*) \
	  > $(FORMAL_DIR)/$*.log 2>&1 || { tail -5 $(FORMAL_DIR)/$*.log; exit 1; }

# the same two mutants through the equivalence checker, which fails where it gives no proof
.PHONY: prove-mutants-equiv
prove-mutants-equiv:
	$(PROVE_EQUIV) $(FORMAL_DIR)/equiv/mutant2 $(wordlist 1,3,$(FORMAL_RUN_mutant2)) observed
	$(PROVE_EQUIV) $(FORMAL_DIR)/equiv/mutant95 $(wordlist 1,3,$(FORMAL_RUN_mutant95)) observed

# own static drop estimate at SS 0.63 V, with TT 0.7 V beside it to compare with the sign-off run
# The workload's switching comes from a sign-off run of the same layout. A layout without one may take
# another product's run with DROP_BY_CELL=--by-cell, which gives each library pin its mean activity there.
DROP_RUN ?= build/signoff/$(CELL)
DROP_BY_CELL ?=
DROP_CORNERS ?= SS TT
DROP_DIR ?= $(BUILD)/checks/drop

.PHONY: drop-ss
drop-ss:
	@mkdir -p $(DROP_DIR)
	$(PYTHON) scripts/drop_estimate.py --limits signoff/$(CELL).limits.toml --feed-points $(FEED_POINTS) \
	  --run $(DROP_RUN) $(DROP_BY_CELL) --out $(DROP_DIR)/inputs
	status=0; for corner in $(DROP_CORNERS); do \
	  DROP_INPUTS=$(DROP_DIR)/inputs DROP_DEF=$(LAYOUT_DIR)/final.def DROP_SPEF=$(LAYOUT_DIR)/final.spef \
	    DROP_CORNER=$$corner DROP_OUT=$(DROP_DIR)/$$corner DROP_THREADS=2 \
	    $(PNR_PYTHON) scripts/drop_estimate.tcl > $(DROP_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -h -e '^FIGURE' -e 'above the limit' -e '^error' -e '^PASS' -e '^FAIL' $(DROP_DIR)/$$corner.log; \
	done; exit $$status

# Surviving mutants 97 (lane 3's last_e4 stuck at 0) and 91 of the 16-lane block (lane 9's last_e7
# inverted in its cost_valid) are proved to change no output of the lane field. The other runs put
# visible faults on the same flags and gate and pass only when a check catches them.
FORMAL_LANE_DIR ?= $(BUILD)/formal_lane
FORMAL_LANE_INPUTS := $(addprefix rtl/,gpm_clock_gate.sv gpm_sram_weight.sv gpm_blend.sv gpm_cost_tree.sv \
  gpm_lane.sv gpm_broadcast.sv gpm_lane_field.sv) $(DESIGN_JSON) \
  $(wildcard formal/*.py formal/*.sh formal/*.sv formal/*.v)

# lane, register or clock gate, stuck value, inverted read or gate fault, then the steady and flush
# verdicts that must come out
FORMAL_LANE_RUN_mutant97 := 3 last_e4 0 proved proved
FORMAL_LANE_RUN_lane0_last_low := 0 last_e4 0 disproved any
FORMAL_LANE_RUN_lane3_first_low := 3 first_e4 0 disproved any
FORMAL_LANE_RUN_lane3_gate_reset_high := 3 u_pipe_gate reset-high skip disproved
FORMAL_LANE_RUN_mutant91 := 9 cost_valid invert-last_e7 proved proved
FORMAL_LANE_RUN_lane0_cost_last_inverted := 0 cost_valid invert-last_e7 disproved any
FORMAL_LANE_RUN_lane9_first_inverted := 9 first_e5 invert-first_e4 disproved any
FORMAL_LANE_RUNS_16 := mutant91 lane0_cost_last_inverted lane9_first_inverted
FORMAL_LANE_RUNS := mutant97 lane0_last_low lane3_first_low lane3_gate_reset_high $(FORMAL_LANE_RUNS_$(FORMAL_LANE_COUNT))

.PHONY: prove-lane-mutant
prove-lane-mutant: $(foreach run,$(FORMAL_LANE_RUNS),$(FORMAL_LANE_DIR)/$(run)/result.txt)
	@for run in $(FORMAL_LANE_RUNS); do echo "$$run: $$(tr '\n' ';' < $(FORMAL_LANE_DIR)/$$run/result.txt)"; done

$(FORMAL_LANE_DIR)/%/result.txt: $(FORMAL_LANE_INPUTS)
	@mkdir -p $(FORMAL_LANE_DIR)
	FORMAL_LANES=$(FORMAL_LANE_COUNT) FORMAL_PDR_OPTIONS="$(FORMAL_LANE_PDR_$*)" \
	  formal/check_lane_mutant.sh $(FORMAL_LANE_DIR)/$* $(FORMAL_LANE_RUN_$*) \
	  > $(FORMAL_LANE_DIR)/$*.log 2>&1 \
	  || { tail -5 $(FORMAL_LANE_DIR)/$*.log; exit 1; }

# the rank's compare-exchange proved equal to the plain compare and swap at every group size, and a copy
# with a broken prefix, and one with the 16-lane mutant run's survivor 30 (group_less[4] stuck at 0), shown to fail
.PHONY: prove-compare prove-compare-self-test
prove-compare:
	formal/prove_compare_exchange.sh $(FORMAL_DIR)/compare_exchange

prove-compare-self-test:
	@mkdir -p $(FORMAL_DIR)
	sed 's/(equal\[g-span\] & less\[g\])/less[g]/' rtl/gpm_compare_exchange.sv > $(FORMAL_DIR)/compare_exchange_broken.sv
	! cmp -s rtl/gpm_compare_exchange.sv $(FORMAL_DIR)/compare_exchange_broken.sv
	! formal/prove_compare_exchange.sh $(FORMAL_DIR)/compare_exchange_broken $(FORMAL_DIR)/compare_exchange_broken.sv
	sed 's/assign group_less\[g\]  = /assign group_less[g]  = (g == 4) ? 1'"'"'b0 : /' rtl/gpm_compare_exchange.sv \
	  > $(FORMAL_DIR)/compare_exchange_mutant30.sv
	! cmp -s rtl/gpm_compare_exchange.sv $(FORMAL_DIR)/compare_exchange_mutant30.sv
	! formal/prove_compare_exchange.sh $(FORMAL_DIR)/compare_exchange_mutant30 $(FORMAL_DIR)/compare_exchange_mutant30.sv

# The cost tree and the blend are proved equal to their release 1.2 versions, and a broken copy of each
# must fail the same proof.
LANE_STAGES_DIR ?= $(BUILD)/formal/lane_stages

.PHONY: prove-lane-stages
prove-lane-stages:
	formal/prove_lane_stages.sh $(LANE_STAGES_DIR)
