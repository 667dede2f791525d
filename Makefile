LEVEL ?= pim_partition
THREADS ?= 8
QUEUE_DEPTH ?=
BUILD := build/$(LEVEL)
RTL_FILES := $(shell jq -r '.files[]' designs/$(LEVEL).json)
PARAMETERS := $(if $(QUEUE_DEPTH),QUEUE_DEPTH $(QUEUE_DEPTH))
STAGE_LIMIT ?= 3600
# the partition's detailed route ran past an hour once, in its stubborn-tile iterations at 33 violations
ROUTE_LIMIT ?= 10800

export LEVEL
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := timeout $(STAGE_LIMIT) openroad -threads $(THREADS) -no_init -exit
OPENROAD_ROUTE := timeout $(ROUTE_LIMIT) openroad -threads $(THREADS) -no_init -exit
SIGNOFF := signoff run -j $(THREADS)
CORNERS := SS TT FF

COMMON := flow/platform.tcl flow/$(LEVEL)/settings.tcl
TRUNK := $(if $(filter pim_top,$(LEVEL)),scripts/scan.tcl flow/pim_top/trunk.tcl build/pim_partition/views/pim_partition_SS.latency)
CLOSURE := $(COMMON) flow/$(LEVEL)/closure.tcl
PARTITION_VIEWS := build/pim_partition/views/pim_partition.lef \
  $(foreach corner,$(CORNERS),build/pim_partition/views/pim_partition_$(corner).lib) \
  build/pim_partition/views/pim_partition_SS.latency
LEVEL_VIEWS := $(if $(filter pim_top,$(LEVEL)),$(PARTITION_VIEWS))

.PHONY: all synth floorplan pdn place global-place cts grt route eco gds views own-checks own-checks-layout flat-timing signoff model bench ci ci-signoff-partition ci-signoff-top ci-flow check-floorplan-ci early check-floorplan check-floorplan-fault eco-rtl eco-rtl-fault eco-signoff ci-eco \
  partition-views clean FORCE

all: gds

# checksums of stage inputs
# a stage reruns when an input's content changes, so a touched file alone restarts nothing
define record_inputs
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.inputs: $(RTL_FILES) flow/synth.tcl flow/abc.script $(COMMON) FORCE
	$(call record_inputs,$(PARAMETERS))

$(BUILD)/floorplan.inputs: flow/$(LEVEL)/floorplan.tcl constraints/$(LEVEL).func.sdc $(COMMON) $(LEVEL_VIEWS) FORCE
	$(call record_inputs)

$(BUILD)/pdn.inputs: flow/$(LEVEL)/pdn.tcl $(COMMON) FORCE
	$(call record_inputs)

$(BUILD)/place.inputs: flow/place.tcl scripts/scan.tcl constraints/$(LEVEL).func.sdc $(COMMON) FORCE
	$(call record_inputs)

$(BUILD)/cts.inputs: flow/cts.tcl scripts/scan.tcl scripts/scan_restitch.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) \
  $(TRUNK) FORCE
	$(call record_inputs)

$(BUILD)/grt.inputs: flow/grt.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) $(TRUNK) FORCE
	$(call record_inputs)

$(BUILD)/route.inputs: flow/route.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) FORCE
	$(call record_inputs)

$(BUILD)/eco.inputs: flow/eco.tcl flow/eco_swaps.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) $(TRUNK) FORCE
	$(call record_inputs)

$(BUILD)/gds.inputs: scripts/write_gds.sh $(if $(filter pim_top,$(LEVEL)),build/pim_partition/final.gds) FORCE
	$(call record_inputs)

$(BUILD)/global_place.inputs: flow/global_place.tcl constraints/$(LEVEL).func.sdc $(COMMON) FORCE
	$(call record_inputs)

$(BUILD)/views.inputs: flow/views.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) FORCE
	$(call record_inputs)

FORCE:

# stages
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	RTL_FILES="$(RTL_FILES)" PARAMETERS="$(PARAMETERS)" $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || \
	  { tail -20 $(BUILD)/synth.log; exit 1; }
	grep "cells$$" $(BUILD)/synth_stat.txt | tail -1

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/synth.v
	$(OPENROAD) flow/$(LEVEL)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(OPENROAD) flow/$(LEVEL)/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/pdn.odb
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

$(BUILD)/global_place.odb: $(BUILD)/global_place.inputs $(BUILD)/pdn.odb
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/cts.odb: $(BUILD)/cts.inputs $(BUILD)/place.odb
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }

$(BUILD)/grt.odb: $(BUILD)/grt.inputs $(BUILD)/cts.odb
	$(OPENROAD) flow/grt.tcl > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/route.inputs $(BUILD)/grt.odb
	$(OPENROAD_ROUTE) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }

$(BUILD)/eco_swaps.txt: $(BUILD)/eco.inputs $(BUILD)/route.odb
	$(OPENROAD) flow/eco_swaps.tcl > $(BUILD)/eco_swaps.log 2>&1 || { tail -20 $(BUILD)/eco_swaps.log; exit 1; }

$(BUILD)/final.odb: $(BUILD)/eco.inputs $(BUILD)/route.odb $(BUILD)/eco_swaps.txt
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/gds.inputs $(BUILD)/final.odb
	scripts/write_gds.sh $(LEVEL)

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views.inputs $(BUILD)/final.odb
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	done

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
global-place: $(BUILD)/global_place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(LEVEL).lef

ifeq ($(LEVEL),pim_top)
$(PARTITION_VIEWS): partition-views
partition-views:
	$(MAKE) views LEVEL=pim_partition
build/pim_partition/final.gds: partition-gds
partition-gds:
	$(MAKE) gds LEVEL=pim_partition
endif

# checks
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# a settings file with a wrong layer range and a wrong macro orientation must fail the check
check-floorplan-fault: build/pim_partition/place.odb
	@if LEVEL=pim_partition SETTINGS_OVERRIDE=tests/cases/floorplan_wrong_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/pim_partition/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a wrong setting"; exit 1; \
	fi
	grep -q "FLOORPLAN FAIL routing layers" build/pim_partition/check_floorplan_fault.log
	grep -q "FLOORPLAN FAIL macro orientation" build/pim_partition/check_floorplan_fault.log
	@echo "check_floorplan rejects the wrong settings"

# continuous integration: the sources' checks and the quick flow run side by side
CI_CORES ?= 5
ci:
	$(MAKE) -j3 ci-signoff-partition ci-signoff-top ci-flow ci-eco

ci-eco:
	$(MAKE) eco-rtl
	$(MAKE) eco-rtl-fault

ci-signoff-partition:
	$(SIGNOFF) signoff/pim_partition.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/pim_partition

ci-signoff-top:
	$(SIGNOFF) signoff/pim_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/pim_top

# synthesis, floorplan, grid and global placement of the partition, its floorplan check, and both levels' early run
ci-flow:
	$(MAKE) global-place LEVEL=pim_partition THREADS=4
	$(MAKE) check-floorplan-ci LEVEL=pim_partition THREADS=4
	$(MAKE) synth LEVEL=pim_top
	$(SIGNOFF) signoff/pim_partition.toml --early build/pim_partition/global_place.odb -j 4
	$(SIGNOFF) signoff/pim_top.toml --early build/pim_top/synth.v -j 4

check-floorplan-ci: $(BUILD)/global_place.odb
	STAGE=global_place $(OPENROAD) scripts/check_floorplan.tcl
	@if LEVEL=pim_partition STAGE=global_place SETTINGS_OVERRIDE=tests/cases/floorplan_wrong_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/pim_partition/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a wrong setting"; exit 1; \
	fi
	grep -q "FLOORPLAN FAIL routing layers" build/pim_partition/check_floorplan_fault.log
	grep -q "FLOORPLAN FAIL macro orientation" build/pim_partition/check_floorplan_fault.log
	@echo "check_floorplan rejects the wrong settings"

early:
	$(MAKE) place LEVEL=pim_partition
	$(MAKE) synth LEVEL=pim_top
	$(SIGNOFF) signoff/pim_partition.toml --early build/pim_partition/place.odb
	$(SIGNOFF) signoff/pim_top.toml --early build/pim_top/synth.v

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) signoff/pim_partition.toml --only lock,design,bench
	$(SIGNOFF) signoff/pim_top.toml --only lock,design,bench

model:
	$(MAKE) -C model

# ECO revision's RTL and bench
# the patches go onto fresh copies of rtl/ and tb/ and must apply exactly, so a hunk that lands by offset or fuzz
# after an RTL or bench change fails here instead of patching the wrong line.
ECO_PATCH ?= eco/return_priority.patch
ECO_BENCH_PATCH ?= eco/return_priority_bench.patch
ECO_DIR ?= build/eco
eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/stage
	mkdir -p $(ECO_DIR)/stage
	cp -r rtl tb $(ECO_DIR)/stage/
	: > $(ECO_DIR)/patch.log
	for patch in $(ECO_PATCH) $(ECO_BENCH_PATCH); do \
	  patch -d $(ECO_DIR)/stage -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch >> $(ECO_DIR)/patch.log 2>&1 || \
	    { cat $(ECO_DIR)/patch.log; echo "ECO RTL FAIL: $$patch does not apply"; exit 1; }; \
	done
	@if grep -E "offset|fuzz|Reversed|malformed|Only garbage" $(ECO_DIR)/patch.log; then \
	  echo "ECO RTL FAIL: $(ECO_PATCH) or $(ECO_BENCH_PATCH) does not apply exactly"; exit 1; \
	fi
	mv $(ECO_DIR)/stage/rtl $(ECO_DIR)/rtl
	mv $(ECO_DIR)/stage/tb $(ECO_DIR)/tb
	rmdir $(ECO_DIR)/stage
	cat $(ECO_DIR)/patch.log
	@echo "ECO RTL PASS: $(ECO_DIR)/rtl and $(ECO_DIR)/tb"

# the ECO revision's sign-off groups that need only the sources
eco-signoff: eco-rtl
	$(SIGNOFF) signoff/pim_partition_eco.toml --only lock,design,bench,coverage,mutants --out build/eco/signoff

# a patch whose context no longer matches, and one whose hunk lands only by offset, must both be refused
eco-rtl-fault:
	@for patch in tests/cases/eco_patch_stale_context.patch tests/cases/eco_patch_offset.patch; do \
	  if $(MAKE) --no-print-directory eco-rtl ECO_PATCH=$$patch ECO_DIR=build/eco_fault > build/eco_fault.log 2>&1; then \
	    echo "eco-rtl applied $$patch"; exit 1; \
	  fi; \
	  grep -q "ECO RTL FAIL" build/eco_fault.log || { cat build/eco_fault.log; exit 1; }; \
	  test ! -d build/eco_fault/rtl || { echo "eco-rtl left a patched copy from $$patch"; exit 1; }; \
	done
	@echo "eco-rtl refuses the stale and the offset patch"

clean:
	rm -rf build/pim_partition build/pim_top

# layout pictures of the placed levels, committed under doc/images
pictures:
	LEVEL=pim_partition STAGE=place $(OPENROAD) scripts/layout_picture.tcl > build/pim_partition/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/pim_partition/place.def doc/images/pim_partition_place.png 300 900
	LEVEL=pim_top STAGE=place $(OPENROAD) scripts/layout_picture.tcl > build/pim_top/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/pim_top/place.def doc/images/pim_top_place.png 1240 500 \
	  build/pim_partition/views/pim_partition.lef

# the project's own checks on the final databases and the sign-off command's netlists and parasitics
CHECKS := build/checks
own-checks: own-checks-layout flat-timing
	@grep -h "PASS$$\|FAIL$$" $(CHECKS)/*.log | grep -v "^scan flush chain" | sort | uniq

# the checks that read only the final databases
own-checks-layout:
	@mkdir -p $(CHECKS)
	for level in pim_partition pim_top; do \
	  ODB=build/$$level/final.odb NETLIST=$(CHECKS)/$$level.v $(OPENROAD) scripts/netlist_transcript_write.tcl \
	    > $(CHECKS)/$$level.netlist.log 2>&1 || exit 1; \
	done
	-scripts/scan_flush.sh pim_partition $(CHECKS)/pim_partition.v $(CHECKS)/scan_pim_partition > $(CHECKS)/scan_pim_partition.log 2>&1
	-scripts/scan_flush.sh pim_top $(CHECKS)/pim_top.v $(CHECKS)/scan_pim_top > $(CHECKS)/scan_pim_top.log 2>&1
	-for level in pim_partition pim_top; do \
	  for corner in SS FF; do \
	    LEVEL=$$level STAGE=final CORNER=$$corner OUT_DIR=$(CHECKS)/$$level $(OPENROAD) scripts/clock_figures.tcl \
	      > $(CHECKS)/clock_$${level}_$$corner.log 2>&1; \
	  done; \
	  LEVEL=$$level STAGE=final $(OPENROAD) scripts/design_figures.tcl > $(CHECKS)/design_$$level.log 2>&1; \
	done
	-GATES_DIR=$(CHECKS)/gates scripts/reset_x_check.sh $(CHECKS)/pim_top.v $(CHECKS)/pim_partition.v > $(CHECKS)/reset_x.log 2>&1
	-GATES_DIR=$(CHECKS)/gates scripts/netlist_transcript.sh $(CHECKS)/pim_top.v $(CHECKS)/pim_partition.v \
	  > $(CHECKS)/netlist_transcript.log 2>&1

# flat timing reads the sign-off command's netlists and parasitics of both levels
flat-timing:
	@mkdir -p $(CHECKS)
	-OUT_DIR=$(CHECKS)/flat scripts/flat_timing.sh > $(CHECKS)/flat_timing.log 2>&1

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks; parts that share
# no input run side by side: the top's synthesis beside the partition's flow, the partition's sign-off beside the
# top's flow, and the checks on the final databases beside the top's sign-off. Stage times go to
# build/signoff/times.txt.
SIGNOFF_SIDE_THREADS ?= 4
TIMES := build/signoff/times.txt
signoff:
	@mkdir -p build/signoff
	@echo "start $$(date -u +%FT%TZ) THREADS=$(THREADS)" > $(TIMES)
	$(MAKE) synth LEVEL=pim_top > build/signoff/synth_pim_top.log 2>&1 & \
	$(MAKE) gds views LEVEL=pim_partition; status=$$?; wait; exit $$status
	@echo "partition views $$(date -u +%FT%TZ)" >> $(TIMES)
	{ signoff run -j $(SIGNOFF_SIDE_THREADS) signoff/pim_partition.toml --out build/signoff/pim_partition \
	    > build/signoff/pim_partition.log 2>&1; echo "partition sign-off $$(date -u +%FT%TZ)" >> $(TIMES); } & \
	$(MAKE) gds LEVEL=pim_top; status=$$?; wait; exit $$status
	@echo "top gds $$(date -u +%FT%TZ)" >> $(TIMES)
	{ $(SIGNOFF) signoff/pim_top.toml --out build/signoff/pim_top > build/signoff/pim_top.log 2>&1; \
	    echo "top sign-off $$(date -u +%FT%TZ)" >> $(TIMES); } & \
	$(MAKE) own-checks-layout; wait
	$(MAKE) flat-timing
	@echo "end $$(date -u +%FT%TZ)" >> $(TIMES)
	@grep -h "^SIGNOFF" build/signoff/pim_partition.log build/signoff/pim_top.log || true
	@grep -h "PASS$$\|FAIL$$" $(CHECKS)/*.log | grep -v "^scan flush chain" | sort | uniq
