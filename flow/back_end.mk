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
$(BUILD)/stitched.stamp: flow/scan_stitch.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/placed.odb FORCE
	$(call stamp)

$(BUILD)/cts.stamp: flow/cts.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/stitched.odb FORCE
	$(call stamp)

$(BUILD)/global_route.stamp: flow/global_route.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
  $(BUILD)/cts.odb FORCE
	$(call stamp)

$(BUILD)/routed.stamp: flow/detail_route.tcl flow/settings.tcl $(BUILD)/global_route.odb FORCE
	$(call stamp)

$(BUILD)/eco.stamp: flow/eco.tcl flow/eco_swap.tcl flow/swaps.tcl flow/fences.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc \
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

# Hand-off views, one session a corner, since with both corners loaded the fast view would take the
# slow corner's delays
handoff: $(BUILD)/final.odb
	for corner in SS FF; do \
	  BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	ls -l $(BUILD)/handoff
