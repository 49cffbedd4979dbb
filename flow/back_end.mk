# Back end, from the placed database to GDS

.PHONY: stitch cts groute route eco final scan-sim handoff

stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb

# With glibc's allocator the router kept what it freed and passed 20 GB in its first pass at 74,000 cells,
# with four threads as with six. jemalloc hands the memory back, where the machine has it.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTER_ALLOCATOR := $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))

# Stage stamps
$(BUILD)/stitched.stamp: flow/scan_stitch.tcl flow/stage.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/placed.odb FORCE
	$(call stamp)

$(BUILD)/cts.stamp: flow/cts.tcl flow/stage.tcl flow/sram_clock.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/stitched.odb FORCE
	$(call stamp)

$(BUILD)/global_route.stamp: flow/global_route.tcl flow/stage.tcl flow/sram_clock.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/cts.odb FORCE
	$(call stamp)

$(BUILD)/routed.stamp: flow/detail_route.tcl flow/settings.tcl $(BUILD)/global_route.odb FORCE
	$(call stamp)

$(BUILD)/eco.stamp: flow/eco.tcl flow/eco_reroute.tcl flow/eco_check.tcl flow/text.tcl flow/eco_swap.tcl flow/swaps.tcl flow/stage.tcl flow/sram_clock.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/routed.odb FORCE
	$(call stamp)

$(BUILD)/final.stamp: flow/finish.tcl flow/settings.tcl $(BUILD)/eco.odb FORCE
	$(call stamp)

# Stages
$(BUILD)/stitched.odb: $(BUILD)/stitched.stamp
	BUILD_DIR=$(BUILD) $(TIMED) -o $(LOGS)/scan_stitch.time $(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/scan_stitch.log 2>&1 \
	  || { tail -20 $(LOGS)/scan_stitch.log; exit 1; }
	grep -E "^Scan:|^(tns|wns)" $(LOGS)/scan_stitch.log

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	BUILD_DIR=$(BUILD) $(TIMED) -o $(LOGS)/cts.time $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 \
	  || { tail -20 $(LOGS)/cts.log; exit 1; }
	grep -E "^Clock balance|^Latency|^(tns|wns|worst slack)" $(LOGS)/cts.log

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	BUILD_DIR=$(BUILD) $(TIMED) -o $(LOGS)/global_route.time $(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 \
	  || { tail -20 $(LOGS)/global_route.log; exit 1; }
	grep -E "^Total|^(tns|wns|worst slack)" $(LOGS)/global_route.log

$(BUILD)/routed.odb: $(BUILD)/routed.stamp
	BUILD_DIR=$(BUILD) $(ROUTER_ALLOCATOR) $(TIMED) -o $(LOGS)/detail_route.time $(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 \
	  || { tail -20 $(LOGS)/detail_route.log; exit 1; }
	grep -E "Number of violations|^Total wire length" $(LOGS)/detail_route.log | tail -2

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	BUILD_DIR=$(BUILD) SWAP_INPUT=routed.odb SWAP_PARASITICS=routed.spef SWAP_OUTPUT=eco_swapped.odb \
	  $(TIMED) -o $(LOGS)/eco_swap_first.time $(OPENROAD) flow/eco_swap.tcl > $(LOGS)/eco_swap_first.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_swap_first.log; exit 1; }
	grep -E "^ECO|^Swap|^Skew|^(tns|wns|worst slack)" $(LOGS)/eco_swap_first.log
	BUILD_DIR=$(BUILD) $(ROUTER_ALLOCATOR) $(TIMED) -o $(LOGS)/eco.time $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 \
	  || { tail -20 $(LOGS)/eco.log; exit 1; }
	grep -E "^ECO|^(tns|wns|worst slack)" $(LOGS)/eco.log
	if grep -q "^ECO: round 1 leaves violations" $(LOGS)/eco.log; then \
	  BUILD_DIR=$(BUILD) ECO_ROUND=2 $(ROUTER_ALLOCATOR) $(TIMED) -o $(LOGS)/eco_round_2.time $(OPENROAD) flow/eco.tcl \
	    > $(LOGS)/eco_round_2.log 2>&1 || { tail -20 $(LOGS)/eco_round_2.log; exit 1; }; \
	  grep -E "^ECO|^(tns|wns|worst slack)" $(LOGS)/eco_round_2.log; \
	fi
	BUILD_DIR=$(BUILD) SWAP_INPUT=eco_route.odb SWAP_PARASITICS=eco.spef SWAP_OUTPUT=eco.odb \
	  $(TIMED) -o $(LOGS)/eco_swap.time $(OPENROAD) flow/eco_swap.tcl > $(LOGS)/eco_swap.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_swap.log; exit 1; }
	grep -E "^ECO|^Swap|^Skew|^(tns|wns|worst slack)" $(LOGS)/eco_swap.log

$(BUILD)/final.odb: $(BUILD)/final.stamp
	BUILD_DIR=$(BUILD) $(TIMED) -o $(LOGS)/finish.time $(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 \
	  || { tail -20 $(LOGS)/finish.log; exit 1; }
	ls -l $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds

# Scan shift on the final netlist
scan-sim: $(BUILD)/final.odb
	tests/scan/run.sh $(BUILD)/final.v

# Hand-off views
# Each timing view comes from a session of its own at one corner, since with both corners loaded
# the fast view would take the slow corner's delays. HANDOFF_BUILD may name another folder that
# holds a finished block's final.odb, final.spef and final.gds.
HANDOFF_BUILD := $(BUILD)
HANDOFF_VIEWS = $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
VIEW_FILES := sce.lef sce_SS_late.lib sce_SS_early.lib sce_FF_late.lib sce_FF_early.lib sce.func.sdc sce.shift.sdc

.PHONY: handoff-check views

define view_session
	BUILD_DIR=$(HANDOFF_BUILD) $(1) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/handoff_$(2).log; exit 1; }
endef

# Port figures of the final layout at SS and FF, the two sessions side by side
define block_figures
	pids=; for corner in SS FF; do \
	  { BUILD_DIR=$(HANDOFF_BUILD) VIEW_DIR=$(HANDOFF_VIEWS) READ_SIDE=block VIEW_CORNER=$$corner \
	      $(OPENROAD) scripts/read_views.tcl > $(HANDOFF_LOGS)/read_views_block_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/read_views_block_$$corner.log; exit 1; }; } & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h "^Block" $(HANDOFF_LOGS)/read_views_block_SS.log $(HANDOFF_LOGS)/read_views_block_FF.log
endef

# The models come in two steps. write_timing_model gives each arc its shape, and the calibration then
# moves each port's arcs onto the final layout's figures, once for late and once for early analysis.
handoff: $(HANDOFF_BUILD)/final.odb
	@mkdir -p $(HANDOFF_LOGS)
	$(call view_session,VIEW=layout,layout)
	$(call view_session,VIEW=latency VIEW_MODE=func VIEW_CORNER=SS,latency_func_SS)
	$(call view_session,VIEW=latency VIEW_MODE=func VIEW_CORNER=FF,latency_func_FF)
	$(call view_session,VIEW=latency VIEW_MODE=shift VIEW_CORNER=SS,latency_shift_SS)
	$(call view_session,VIEW=latency VIEW_MODE=shift VIEW_CORNER=FF,latency_shift_FF)
	$(call view_session,VIEW=constraints,constraints)
	grep -h "^Latency" $(HANDOFF_LOGS)/handoff_latency_*.log
	$(call view_session,VIEW=model VIEW_CORNER=SS,model_SS)
	$(call view_session,VIEW=model VIEW_CORNER=FF,model_FF)
	$(block_figures)
	VIEW_DIR=$(HANDOFF_VIEWS) READ_SIDE=model $(OPENROAD) scripts/read_views.tcl > $(HANDOFF_LOGS)/read_views_model.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/read_views_model.log; exit 1; }
	$(call view_session,VIEW=calibrate VIEW_CORNER=SS,calibrate_SS)
	$(call view_session,VIEW=calibrate VIEW_CORNER=FF,calibrate_FF)
	grep -h "^Calibration" $(HANDOFF_LOGS)/handoff_calibrate_SS.log $(HANDOFF_LOGS)/handoff_calibrate_FF.log
	ls -l $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check HANDOFF_BUILD=$(HANDOFF_BUILD)

# Read-back of the views
# The block's own port figures come first. The views are then read in a session that knows nothing
# of the build, and the models' port figures must meet the block's at every port. Two more reads
# must fail, one with a pin taken out of the abstract and one with res_valid's late arc in the SS
# late model 20 ps short.
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	$(block_figures)
	VIEW_DIR=$(HANDOFF_VIEWS) $(OPENROAD) scripts/read_views.tcl > $(HANDOFF_LOGS)/read_views.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Read-back|Ports|Pins|Port figures|  )" $(HANDOFF_LOGS)/read_views.log; exit $$status
	VIEW_DIR=$(HANDOFF_VIEWS) VIEW_DROP_PIN=res_last $(OPENROAD) scripts/read_views.tcl \
	  > $(HANDOFF_LOGS)/read_views_dropped.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Read-back)" $(HANDOFF_LOGS)/read_views_dropped.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL res_last has no pin in the abstract" $(HANDOFF_LOGS)/read_views_dropped.log; then \
	    echo "FAIL the read-back let an abstract without res_last pass"; exit 1; \
	  fi
	VIEW_DIR=$(HANDOFF_VIEWS) VIEW_SHORTEN=res_valid $(OPENROAD) scripts/read_views.tcl \
	  > $(HANDOFF_LOGS)/read_views_shortened.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|Read-back)" $(HANDOFF_LOGS)/read_views_shortened.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL res_valid late output at SS: .* optimistic$$" $(HANDOFF_LOGS)/read_views_shortened.log; then \
	    echo "FAIL the read-back let an SS late model with res_valid 20 ps early pass"; exit 1; \
	  fi

# Committed copies of the views. GDS, netlist and SPEF stay in the build.
views:
	@mkdir -p views
	cp $(addprefix $(HANDOFF_VIEWS)/,$(VIEW_FILES)) views/
	ls -l views
