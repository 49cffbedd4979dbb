# Hesdin-SCE build

BUILD := build/sce
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))

# The platform overwrites DONT_USE_CELLS, so ours goes on make's command line.
# DFFHQx4 has no scan twin, and the scan stage swaps every DFFHQN for an SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := build/results/asap7/sce/base

OPENROAD := openroad -exit -no_init -threads 8
TIMED := /usr/bin/time -f "%e s, %M kB"

.PHONY: flow synth floorplan pdn scan place check-floorplan FORCE

flow: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changed and never for a date alone.
define stamp
	@mkdir -p $(LOGS)
	@hash=$$( { echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum | cut -d' ' -f1 ); \
	  if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo $$hash > $@; fi
endef

$(BUILD)/synth.stamp: $(RTL) flow/config.mk constraints/flow.sdc constraints/func.sdc FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(BUILD)/floorplan.stamp: flow/floorplan.tcl flow/settings.tcl $(BUILD)/synth.v FORCE
	$(call stamp)

$(BUILD)/pdn.stamp: flow/pdn.tcl flow/settings.tcl $(BUILD)/floorplan.odb FORCE
	$(call stamp)

$(BUILD)/scan.stamp: flow/scan.tcl flow/settings.tcl $(BUILD)/pdn.odb FORCE
	$(call stamp)

$(BUILD)/global_place.stamp: flow/global_place.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/scan.odb FORCE
	$(call stamp)

$(BUILD)/repair.stamp: flow/repair.tcl flow/stage.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/global_place.odb FORCE
	$(call stamp)

$(BUILD)/placed.stamp: flow/detail_place.tcl flow/stage.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/repair.odb FORCE
	$(call stamp)

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(TIMED) -o $(LOGS)/synth.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" build/reports/asap7/sce/base/synth_stat.txt

# Layout stages
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(TIMED) -o $(LOGS)/floorplan.time $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	grep "^Floorplan:" $(LOGS)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(TIMED) -o $(LOGS)/pdn.time $(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(TIMED) -o $(LOGS)/scan.time $(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 \
	  || { tail -20 $(LOGS)/scan.log; exit 1; }
	grep "^Scan:" $(LOGS)/scan.log

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(TIMED) -o $(LOGS)/global_place.time $(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 \
	  || { tail -20 $(LOGS)/global_place.log; exit 1; }

$(BUILD)/repair.odb: $(BUILD)/repair.stamp
	$(TIMED) -o $(LOGS)/repair.time $(OPENROAD) flow/repair.tcl > $(LOGS)/repair.log 2>&1 \
	  || { tail -20 $(LOGS)/repair.log; exit 1; }

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(TIMED) -o $(LOGS)/detail_place.time $(OPENROAD) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1 \
	  || { tail -20 $(LOGS)/detail_place.log; exit 1; }
	grep -E "^(tns|wns)|^Design area" $(LOGS)/detail_place.log

# Floorplan and scan targets, on the placed design unless CHECK_DB names another database.
# The check builds nothing, so it judges the databases as they stand.
CHECK_DB ?= $(BUILD)/placed.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

include flow/back_end.mk

# Coefficient index ECO
# The frozen RTL stays in rtl/ so that make rebuilds the signed-off layout. The ECO's RTL and test
# changes are patches in eco/, applied to a copy of the sources in build/rtl_eco/source.
RTL_ECO := build/rtl_eco
ECO_PATCHES := eco/coefficient_index.patch eco/four_state_slices.patch

.PHONY: rtl-eco rtl-eco-source
rtl-eco-source:
	rm -rf $(RTL_ECO)/source
	mkdir -p $(RTL_ECO)/source
	cp -r design.json rtl tb tests model $(RTL_ECO)/source/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(RTL_ECO)/source < $$patch || exit 1; done
	/usr/bin/python3 eco/design_paths.py $(RTL_ECO)/source/design.json $(RTL_ECO)/source > $(RTL_ECO)/design.json

rtl-eco: rtl-eco-source $(BUILD)/final.odb
	$(OPENROAD) eco/coefficient_index.tcl

# Whole sign-off: signoff's checks, then our own scripts on the final layout, for the block and its ECO
.PHONY: signoff
signoff: $(BUILD)/final.odb
	scripts/signoff.sh

# Checks
.PHONY: ci model cases test-arithmetic test-assertions test-xcheck test-equiv signoff-function signoff-early picture

ci:
	tests/ci.sh

model:
	/usr/bin/python3 model/sce_model.py --selftest
	/usr/bin/python3 model/sce_model.py --cycles

cases:
	/usr/bin/python3 model/make_cases.py

test-arithmetic:
	tests/unit/run_arith.sh

test-assertions:
	tests/assert/run.sh

# The crossbar's fold difference changed after the freeze, and the ECO patches its coefficient index.
# This proves both crossbars equal to the frozen one wherever the frozen one is defined.
test-equiv: rtl-eco-source
	tests/equiv/run.sh
	tests/equiv/run.sh $(RTL_ECO)/source/rtl/sce_xbar.sv

test-xcheck:
	tests/xcheck/run.sh

signoff-function:
	signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-early: $(BUILD)/placed.odb
	signoff run signoff/sce.toml --early $(BUILD)/placed.odb -j 8

# Stage databases of this build against another one, OTHER, as written DEF
.PHONY: compare-builds
compare-builds:
	scripts/compare_builds.sh $(BUILD) $(OTHER)

# Hold buffers of the final layout by the class of endpoint they protect
.PHONY: hold-buffers
hold-buffers: $(BUILD)/final.odb
	$(OPENROAD) scripts/hold_buffers.tcl | grep "^Hold"

# Layout picture for the README, from the latest database of the flow
PICTURE_DB ?= $(BUILD)/placed.odb
PYTHON_EXE ?= /opt/eda/bin/python3
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD)/picture_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > $(LOGS)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture_boxes.txt doc/layout.png 480
