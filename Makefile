include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3

# products: the 16-lane block and its eight-lane derivative, from the same sources and scripts
# A product has its own design description, sign-off configuration, flow settings and build folder.
PRODUCT ?= 16
ifeq ($(PRODUCT),16)
CELL := illite_gpm
BUILD := build
CORE_PERIOD_PS ?= 667
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/illite_gpm_eco.toml
FEED_POINTS := signoff/feed_points.toml
else ifeq ($(PRODUCT),l8)
CELL := illite_gpm_l8
BUILD := build/l8
CORE_PERIOD_PS ?= 709
DESIGN_JSON := designs/illite_gpm_l8.json
SIGNOFF_CONFIG := signoff/illite_gpm_l8.toml
FEED_POINTS := signoff/feed_points_l8.toml

# the derivative's release layout (run 53) was built at six threads
SYNTH_THREADS = 6
PNR_THREADS = 6
else
$(error PRODUCT is 16 or l8, not '$(PRODUCT)')
endif

LIB_DIR ?= build/lib
NETLIST ?= $(BUILD)/synth/illite_gpm.v
FUNC_SDC ?= constraints/func.sdc
PNR_DIR ?= $(BUILD)/pnr
ECO_DIR ?= $(BUILD)/eco
LAYOUT_DIR ?= $(ECO_DIR)
STAMPS := $(PNR_DIR)/stamps
LOGS := $(PNR_DIR)/logs

export PRODUCT DESIGN_JSON LIB_DIR NETLIST FUNC_SDC PNR_DIR ECO_DIR CORE_PERIOD_PS
export THREADS := $(PNR_THREADS)

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone
# when its inputs' content changes and not when a file is merely touched.
%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the core clock period that synthesis and layout close at: the 16-lane layout serves both grades, so it
# is built at the 1.5 GHz grade's period
PERIOD_FILE := $(BUILD)/core_period.txt
$(PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD_PS $(CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include make/frontend.mk

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(wildcard tools/pnr_hooks.tcl) $(wildcard flow/settings_$(PRODUCT).tcl)

# floorplan and power grid
.PHONY: floorplan pdn
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/1_pdn.odb

$(STAMPS)/floorplan.sha: $(NETLIST) $(FUNC_SDC) $(PERIOD_FILE) $(LIB_DIR)/library.json $(LIB_DIR)/approved.txt \
  $(FLOW_COMMON) flow/floorplan.tcl $(wildcard flow/pins_$(PRODUCT).tcl) scripts/scan_insert.tcl
$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha $(FLOW_COMMON) flow/pdn.tcl

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log > /dev/null

$(PNR_DIR)/1_pdn.odb: $(STAMPS)/pdn.sha | $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOGS)/1_pdn.log > /dev/null

# placement
.PHONY: place
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png

$(STAMPS)/place.sha: $(STAMPS)/pdn.sha $(FUNC_SDC) $(PERIOD_FILE) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl scripts/scan_stitch.tcl

$(PNR_DIR)/2_place.odb: $(STAMPS)/place.sha | $(PNR_DIR)/1_pdn.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS)/2_place.log > /dev/null
	@grep -h '^2_place:' $(LOGS)/2_place.log

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(PNR_DIR)/2_place.def $@

# clock tree, routing and finish
.PHONY: cts route finish
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
finish: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png

$(STAMPS)/cts.sha: $(STAMPS)/place.sha $(FUNC_SDC) $(PERIOD_FILE) $(FLOW_COMMON) flow/cts.tcl
$(STAMPS)/route.sha: $(STAMPS)/cts.sha $(FLOW_COMMON) flow/route.tcl
$(STAMPS)/finish.sha: $(STAMPS)/route.sha $(FLOW_COMMON) flow/finish.tcl

$(PNR_DIR)/3_cts.odb: $(STAMPS)/cts.sha | $(PNR_DIR)/2_place.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/3_cts.log > /dev/null
	@grep -h '^3_cts:' $(LOGS)/3_cts.log

$(PNR_DIR)/4_route.odb: $(STAMPS)/route.sha | $(PNR_DIR)/3_cts.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/4_route.log > /dev/null
	@grep -h '^4_route:' $(LOGS)/4_route.log

$(PNR_DIR)/final.odb: $(STAMPS)/finish.sha | $(PNR_DIR)/4_route.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/finish.tcl 2>&1 | tee $(LOGS)/5_finish.log > /dev/null
	@grep -h '^final:' $(LOGS)/5_finish.log

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $(PNR_DIR)/final.def $@

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --width 800 $(PNR_DIR)/final.def $@

# scan enable hold repair of the shift mode on the routed layout: the release layout

.PHONY: eco-shift
eco-shift: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

$(STAMPS)/eco_shift.sha: $(STAMPS)/finish.sha $(FLOW_COMMON) flow/eco_shift.tcl flow/eco_setup.tcl constraints/shift.sdc

$(ECO_DIR)/final.odb: $(STAMPS)/eco_shift.sha | $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	$(PNR) flow/eco_shift.tcl 2>&1 | tee $(ECO_DIR)/6_eco_shift.log > /dev/null
	@grep -h '^6_eco_shift:' $(ECO_DIR)/6_eco_shift.log
	$(PNR) flow/eco_setup.tcl 2>&1 | tee $(ECO_DIR)/6_eco_setup.log > /dev/null
	@grep -h '^6_eco_setup:' $(ECO_DIR)/6_eco_setup.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $(ECO_DIR)/final.def $@

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --width 800 $(ECO_DIR)/final.def $@

# metal-only change of the release layout
# ECO names a folder of eco/ that holds the change's patches of rtl/ and tb/, its define overrides, and for new
# logic a recipe of it in registers' pins and ports. The sources are patched and synthesized in a copy, a copy of
# the release layout is edited, and everything goes to a folder of its own, its hand-off views included.
# ECO_CHANGE_DIR can point at a scratch change folder outside eco/ for a trial.
ECO ?=
ECO_CHANGE_DIR ?= eco/$(ECO)
ECO_METAL_DIR ?= $(BUILD)/eco_metal/$(ECO)
ECO_METAL_SRC = $(ECO_METAL_DIR)/src
ECO_METAL_NETLIST = $(ECO_METAL_DIR)/synth/illite_gpm.v
ECO_METAL_PATCHES = $(wildcard $(ECO_CHANGE_DIR)/rtl.patch $(ECO_CHANGE_DIR)/bench.patch)
ECO_METAL_DEFINES = $(wildcard $(ECO_CHANGE_DIR)/defines.json)
ECO_METAL_RECIPE = $(wildcard $(ECO_CHANGE_DIR)/recipe.txt)
# the stage's runs on the release 1.3 layouts were made at four threads
ECO_THREADS := 4
ECO_METAL_ENV = THREADS=$(ECO_THREADS) ECO_METAL_DIR=$(ECO_METAL_DIR) ECO_RELEASE_DEF=$(ECO_DIR)/final.def
ECO_METAL_CORNERS := SS FF
ECO_METAL_VIEWS = $(ECO_METAL_DIR)/views

# the product's speed grades: a description of the copy for each further grade, and every grade's core period
ECO_METAL_GRADES_16 := illite_gpm_1500
ECO_METAL_GRADES := $(addprefix $(ECO_METAL_DIR)/,$(addsuffix .json,$(ECO_METAL_GRADES_$(PRODUCT))))
ECO_METAL_PERIODS = $(VIEW_PERIODS)

.PHONY: eco-metal eco-metal-self-test
eco-metal: $(ECO_METAL_GRADES) $(ECO_METAL_DIR)/final.gds $(ECO_METAL_DIR)/final.png $(ECO_METAL_DIR)/reports/timing.txt
	$(MAKE) views LAYOUT_DIR=$(ECO_METAL_DIR) VIEWS_DIR=$(ECO_METAL_VIEWS)

$(ECO_METAL_DIR)/design.json: $(DESIGN_JSON) $(ECO_METAL_PATCHES) $(ECO_METAL_DEFINES) $(wildcard rtl/*.sv tb/*.sv) \
  scripts/eco_design.py
	@test -n "$(ECO)" -a -d "$(ECO_CHANGE_DIR)" || { echo "eco-metal: ECO must name a folder of eco/"; exit 1; }
	@test "$(abspath $(ECO_METAL_DIR))" != "$(abspath $(ECO_DIR))" || { echo "eco-metal: ECO_METAL_DIR is the release folder"; exit 1; }
	rm -rf $(ECO_METAL_SRC)
	mkdir -p $(ECO_METAL_SRC)
	cp -r rtl tb $(ECO_METAL_SRC)/
	for patch in $(ECO_METAL_PATCHES); do patch -p1 -d $(ECO_METAL_SRC) --batch --forward < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(DESIGN_JSON) --copy $(ECO_METAL_SRC) \
	  $(addprefix --defines ,$(ECO_METAL_DEFINES)) --out $@

$(ECO_METAL_DIR)/%.json: designs/%.json $(ECO_METAL_DIR)/design.json
	$(PYTHON) scripts/eco_design.py --design $< --copy $(ECO_METAL_SRC) $(addprefix --defines ,$(ECO_METAL_DEFINES)) --out $@

# synthesis takes the defines of the copy's description, overrides included
$(ECO_METAL_NETLIST): $(ECO_METAL_DIR)/design.json $(SYNTH_SCRIPT) $(FUNC_SDC)
	@mkdir -p $(@D)
	defines=$$($(PYTHON) -c "import json; d = json.load(open('$<')).get('defines') or {}; \
	  print(','.join(f'{k}={v}' for k, v in d.items()) or '-')") && \
	files=$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$<'))['files']))") && \
	$(SYNTH) $(SYNTH_SCRIPT) $(@D) $(LIB_DIR) $(FUNC_SDC) $$defines $(ECO_THREADS) $$files \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h '^cells\|^registers\|^area' $(@D)/results.txt

# edits: revision ties that the new netlist reads on the other side, and the recipe on the nearest spares
$(ECO_METAL_DIR)/edits.txt: $(ECO_DIR)/final.def $(ECO_METAL_NETLIST) $(ECO_METAL_RECIPE) scripts/eco_map.py
	$(PYTHON) scripts/eco_map.py --def $(ECO_DIR)/final.def --synth $(ECO_METAL_NETLIST) \
	  $(addprefix --recipe ,$(ECO_METAL_RECIPE)) --change $(ECO) --lib-dir $(LIB_DIR) --out $(@D)

# the touched nets are routed in a scratch session that holds every other net, then spliced in
$(ECO_METAL_DIR)/final.def: $(ECO_METAL_DIR)/edits.txt $(FLOW_COMMON) flow/eco_metal.tcl flow/eco_metal_route.tcl \
  scripts/eco_splice.py
	@mkdir -p $(@D)/reports
	$(ECO_METAL_ENV) $(PNR) flow/eco_metal.tcl 2>&1 | tee $(@D)/eco_metal.log > /dev/null
	@grep -h '^eco_metal:' $(@D)/eco_metal.log
	$(ECO_METAL_ENV) $(PNR) flow/eco_metal_route.tcl 2>&1 | tee $(@D)/eco_metal_route.log > /dev/null
	@grep -h '^eco_metal_route:' $(@D)/eco_metal_route.log
	$(PYTHON) scripts/eco_splice.py $(@D)/patched.def $(@D)/scratch.def $(@D)/touched_nets.txt $@ \
	  --release $(ECO_DIR)/final.def
	cp $(ECO_DIR)/scan_chains.txt $(@D)/scan_chains.txt

# database, netlist and parasitics of the changed layout
$(ECO_METAL_DIR)/final.odb $(ECO_METAL_DIR)/final.v $(ECO_METAL_DIR)/final.spef &: $(ECO_METAL_DIR)/final.def \
  $(FLOW_COMMON) flow/eco_metal_final.tcl
	$(ECO_METAL_ENV) $(PNR) flow/eco_metal_final.tcl 2>&1 | tee $(ECO_METAL_DIR)/eco_metal_final.log > /dev/null
	@grep -h '^eco_metal_final:' $(ECO_METAL_DIR)/eco_metal_final.log

$(ECO_METAL_DIR)/final.gds: $(ECO_METAL_DIR)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $< $@

$(ECO_METAL_DIR)/final.png: $(ECO_METAL_DIR)/final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --width 800 $< $@

# slack before and after at each corner and each grade's core period, each layout with its own parasitics
ECO_METAL_TIMING_LOGS = $(foreach corner,$(ECO_METAL_CORNERS),$(foreach period,$(ECO_METAL_PERIODS),\
  $(foreach label,before after,$(ECO_METAL_DIR)/reports/timing_$(label)_$(corner)_$(period).log)))
$(ECO_METAL_DIR)/reports/timing.txt: $(ECO_METAL_DIR)/final.spef $(FUNC_SDC) flow/eco_metal_timing.tcl
	@mkdir -p $(@D)
	for corner in $(ECO_METAL_CORNERS); do for period in $(ECO_METAL_PERIODS); do for label in before after; do \
	  layout=$$(if [ $$label = before ]; then echo $(ECO_DIR); else echo $(ECO_METAL_DIR); fi); \
	  log=$(@D)/timing_$${label}_$${corner}_$$period.log; \
	  $(ECO_METAL_ENV) CORE_PERIOD_PS=$$period ECO_TIMING_CORNER=$$corner ECO_TIMING_LABEL=$$label \
	    ECO_TIMING_DEF=$$layout/final.def ECO_TIMING_SPEF=$$layout/final.spef \
	    $(PNR) flow/eco_metal_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done; done
	grep -h '^eco_metal_timing:' $(ECO_METAL_TIMING_LOGS) | tee $@

# each stop of the stage fed a bad input, which it must refuse, beside a good input that it must pass
ECO_METAL_SELF_TEST_DIR ?= $(BUILD)/checks/eco_metal
eco-metal-self-test:
	$(PYTHON) scripts/eco_self_test.py --pnr "$(PNR)" --cases tests/cases/eco_metal --design $(DESIGN_JSON) \
	  --work $(ECO_METAL_SELF_TEST_DIR)

# scripted repair round on the routed layout, rewriting the final files
# ECO_SPEF_DIR names the folder of CORNER.spef files that a sign-off run extracted from this same layout.
# Without it the round extracts its own.
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR

.PHONY: eco
eco: | $(PNR_DIR)/final.odb
	@mkdir -p $(LOGS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log > /dev/null
	@grep -h '^6_eco:' $(LOGS)/6_eco.log
	$(PYTHON) scripts/gds_merge.py $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	$(PYTHON) scripts/layout_picture.py --width 800 $(PNR_DIR)/final.def $(PNR_DIR)/final.png

# M9 feed points of the drop analysis, from the routed layout's straps; the file is committed
.PHONY: feed-points
feed-points: $(PNR_DIR)/final.odb
	$(PYTHON) scripts/feed_points.py $(PNR_DIR)/final.def $(FEED_POINTS)

# worst setup slack of the placed layout at SS, for the block and for each port interface
.PHONY: placed-classes
placed-classes: $(PNR_DIR)/2_place.odb
	$(PNR) flow/placed_classes.tcl 2>&1 | grep '^placed_classes:'

# floorplan and scan targets of the placed layout
.PHONY: check-floorplan
check-floorplan: $(PNR_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/2_place.def --chains $(PNR_DIR)/scan_chains.txt

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR)
