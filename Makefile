LEVEL ?= pim_partition
THREADS ?= 8
QUEUE_DEPTH ?=
BUILD := build/$(LEVEL)
RTL_FILES := $(shell jq -r '.files[]' designs/$(LEVEL).json)
PARAMETERS := $(if $(QUEUE_DEPTH),QUEUE_DEPTH $(QUEUE_DEPTH))
STAGE_LIMIT ?= 3600
# the partition's detailed route ran past an hour once, in its stubborn-tile iterations at 33 violations, and past
# three hours on the tenth pass (iteration 44 of the router's default 64), so the route stage ends at iteration 40
ROUTE_LIMIT ?= 14400
# the ECO stage routes its changed nets again and takes the route's limit: on the tenth pass its route of 831 nets
# had ended its second iteration (908 violations) 55 minutes after the route stage saved its database

export LEVEL
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := timeout $(STAGE_LIMIT) openroad -threads $(THREADS) -no_init -exit
OPENROAD_ROUTE := timeout $(ROUTE_LIMIT) openroad -threads $(THREADS) -no_init -exit
SIGNOFF := signoff run -j $(THREADS)
CORNERS := SS TT FF

# the register file's slow and fast views, scaled from its typical view by the kit's own corner ratios
REGFILE_VIEWS := build/regfile_views/fakeregfile_64x64_SS.lib build/regfile_views/fakeregfile_64x64_FF.lib
COMMON := flow/platform.tcl flow/$(LEVEL)/settings.tcl $(REGFILE_VIEWS)
WIRE_RC := flow/rc_calibration.tcl
CLOSURE := $(COMMON) $(WIRE_RC) flow/$(LEVEL)/closure.tcl

# partition views
# the abstract is written once from the grid stage; the top runs on the tree-stage timing views up to its detailed
# route and on the final ones from its ECO stage on
TREE_VIEWS := build/pim_partition/views_cts
FINAL_VIEWS := build/pim_partition/views
PARTITION_ABSTRACT := $(FINAL_VIEWS)/pim_partition.lef
PARTITION_TREE_VIEWS := $(foreach corner,$(CORNERS),$(TREE_VIEWS)/pim_partition_$(corner).lib) \
  $(TREE_VIEWS)/pim_partition_SS.latency
PARTITION_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_VIEWS)/pim_partition_$(corner).lib) \
  $(FINAL_VIEWS)/pim_partition_SS.latency
ifeq ($(LEVEL),pim_top)
LEVEL_VIEWS := $(PARTITION_ABSTRACT) $(PARTITION_TREE_VIEWS)
TRUNK := scripts/scan.tcl flow/pim_top/trunk.tcl $(TREE_VIEWS)/pim_partition_SS.latency
ECO_VIEWS := scripts/scan.tcl flow/pim_top/trunk.tcl $(PARTITION_VIEWS)
EARLY_VIEWS := PARTITION_TIMING=$(TREE_VIEWS)
endif

# the partition's detailed route peaks at 34 GB and the top's at 23 GB, and every ECO stage routes again (the
# partition's at 35 GB, its functional ECO at 33 GB, the top's at 21 GB), so no two of them run at once
ROUTE_LOCK := flock build/route.lock
ECO_LOCK := $(ROUTE_LOCK)

.PHONY: all synth floorplan pdn power-sources place global-place cts grt route eco gds abstract tree-views views abstract-access own-checks own-checks-layout flat-timing signoff model bench ci ci-signoff-partition ci-signoff-top ci-flow flat-stitch-cases check-floorplan-ci early check-floorplan check-floorplan-fault check-floorplan-chain-fault eco-rtl eco-rtl-fault ci-eco \
  wire-rc-calibration estimate-error check-wire-rc-fault eco-function eco-compare eco-compare-fault partition-tree-views partition-views partition-gds clean handoff eco-signoff FORCE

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

$(BUILD)/floorplan.inputs: flow/$(LEVEL)/floorplan.tcl scripts/scan.tcl constraints/$(LEVEL).func.sdc $(COMMON) $(LEVEL_VIEWS) FORCE
	$(call record_inputs)

$(BUILD)/pdn.inputs: flow/$(LEVEL)/pdn.tcl $(COMMON) $(WIRE_RC) FORCE
	$(call record_inputs)

RESET_TREE := $(if $(filter pim_top,$(LEVEL)),flow/pim_top/reset_tree.tcl)

$(BUILD)/place.inputs: flow/place.tcl scripts/scan.tcl constraints/$(LEVEL).func.sdc $(COMMON) $(WIRE_RC) $(RESET_TREE) FORCE
	$(call record_inputs)

$(BUILD)/cts.inputs: flow/cts.tcl flow/hold.tcl scripts/scan.tcl scripts/scan_restitch.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) \
  $(TRUNK) FORCE
	$(call record_inputs)

$(BUILD)/grt.inputs: flow/grt.tcl flow/hold.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) $(TRUNK) FORCE
	$(call record_inputs)

$(BUILD)/route.inputs: flow/route.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) FORCE
	$(call record_inputs)

$(BUILD)/eco.inputs: flow/eco.tcl flow/eco_swaps.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) $(ECO_VIEWS) FORCE
	$(call record_inputs)

$(BUILD)/gds.inputs: scripts/write_gds.sh $(if $(filter pim_top,$(LEVEL)),build/pim_partition/final.gds) FORCE
	$(call record_inputs)

$(BUILD)/global_place.inputs: flow/global_place.tcl constraints/$(LEVEL).func.sdc $(COMMON) $(WIRE_RC) FORCE
	$(call record_inputs)

$(BUILD)/views.inputs: flow/views.tcl constraints/$(LEVEL).func.sdc $(CLOSURE) FORCE
	$(call record_inputs)

$(BUILD)/abstract.inputs: flow/abstract.tcl $(COMMON) FORCE
	$(call record_inputs)

FORCE:

$(REGFILE_VIEWS) &: scripts/regfile_views.py
	@mkdir -p build/regfile_views
	python3 scripts/regfile_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM build/regfile_views > build/regfile_views/regfile_views.log
	grep "ratio median" build/regfile_views/regfile_views.log

# stages
# each writes its end time to the level's times.txt; the detailed route's time includes its wait for the lock
timed = echo "$(1) $$(date -u +%FT%TZ)" >> $(BUILD)/times.txt

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	RTL_FILES="$(RTL_FILES)" PARAMETERS="$(PARAMETERS)" $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || \
	  { tail -20 $(BUILD)/synth.log; exit 1; }
	grep "cells$$" $(BUILD)/synth_stat.txt | tail -1
	@$(call timed,synth)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/synth.v
	$(EARLY_VIEWS) $(OPENROAD) flow/$(LEVEL)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@$(call timed,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(EARLY_VIEWS) $(OPENROAD) flow/$(LEVEL)/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }
	@$(call timed,pdn)

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/pdn.odb
	$(EARLY_VIEWS) $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@$(call timed,place)

$(BUILD)/global_place.odb: $(BUILD)/global_place.inputs $(BUILD)/pdn.odb
	$(EARLY_VIEWS) $(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }
	@$(call timed,global_place)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs $(BUILD)/place.odb
	$(EARLY_VIEWS) $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@$(call timed,cts)

$(BUILD)/grt.odb: $(BUILD)/grt.inputs $(BUILD)/cts.odb
	$(EARLY_VIEWS) $(OPENROAD) flow/grt.tcl > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }
	@$(call timed,grt)

$(BUILD)/route.odb: $(BUILD)/route.inputs $(BUILD)/grt.odb
	$(EARLY_VIEWS) $(ROUTE_LOCK) $(OPENROAD_ROUTE) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@$(call timed,route)

$(BUILD)/eco_swaps.txt: $(BUILD)/eco.inputs $(BUILD)/route.odb
	$(OPENROAD) flow/eco_swaps.tcl > $(BUILD)/eco_swaps.log 2>&1 || { tail -20 $(BUILD)/eco_swaps.log; exit 1; }
	@$(call timed,eco_swaps)

$(BUILD)/final.odb: $(BUILD)/eco.inputs $(BUILD)/route.odb $(BUILD)/eco_swaps.txt
	$(ECO_LOCK) $(OPENROAD_ROUTE) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@$(call timed,eco)

$(BUILD)/final.gds: $(BUILD)/gds.inputs $(BUILD)/final.odb
	scripts/write_gds.sh $(LEVEL)
	@$(call timed,gds)

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/abstract.inputs $(BUILD)/pdn.odb
	$(OPENROAD) flow/abstract.tcl > $(BUILD)/abstract.log 2>&1 || { tail -20 $(BUILD)/abstract.log; exit 1; }
	@$(call timed,abstract)

# one session a corner, side by side
define write_views
	pids=""; \
	for corner in $(CORNERS); do \
	  VIEW_STAGE=$(1) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/views_$(1)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed != 0 ]; then tail -n 20 $(BUILD)/views_$(1)_*.log; rm -f $@; exit 1; fi
endef

$(BUILD)/views_cts/$(LEVEL)_SS.latency: $(BUILD)/views.inputs $(BUILD)/cts.odb
	$(call write_views,cts)
	@$(call timed,tree views)

$(BUILD)/views/$(LEVEL)_SS.latency: $(BUILD)/views.inputs $(BUILD)/final.odb
	$(call write_views,final)
	@$(call timed,views)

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
abstract: $(BUILD)/views/$(LEVEL).lef
tree-views: $(BUILD)/views_cts/$(LEVEL)_SS.latency
views: $(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_SS.latency

# the top builds the partition's views it needs, unless a schedule that builds them itself says so
ifeq ($(LEVEL)$(PARTITION_SCHEDULED),pim_top)
$(PARTITION_ABSTRACT) $(PARTITION_TREE_VIEWS): partition-tree-views
partition-tree-views:
	$(MAKE) abstract tree-views LEVEL=pim_partition
$(PARTITION_VIEWS): partition-views
partition-views:
	$(MAKE) views LEVEL=pim_partition
build/pim_partition/final.gds: partition-gds
partition-gds:
	$(MAKE) gds LEVEL=pim_partition
endif

# the top's supply feed points under its microbumps, written from its grid by scripts/bump_sources.tcl
power-sources:
	$(MAKE) pdn LEVEL=pim_top
	LEVEL=pim_top $(OPENROAD) scripts/bump_sources.tcl > build/pim_top/bump_sources.log 2>&1 || \
	  { tail -n 20 build/pim_top/bump_sources.log; exit 1; }
	grep "bump sites" build/pim_top/bump_sources.log

# checks
check-floorplan: $(BUILD)/place.odb
	$(EARLY_VIEWS) $(OPENROAD) scripts/check_floorplan.tcl

# a settings file with a wrong layer range and a wrong macro orientation must fail the check
check-floorplan-fault: build/pim_partition/place.odb
	@if LEVEL=pim_partition SETTINGS_OVERRIDE=tests/cases/floorplan_wrong_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/pim_partition/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a wrong setting"; exit 1; \
	fi
	grep -q "FLOORPLAN FAIL routing layers" build/pim_partition/check_floorplan_fault.log
	grep -q "FLOORPLAN FAIL macro orientation" build/pim_partition/check_floorplan_fault.log
	grep -q "FLOORPLAN FAIL utilization" build/pim_partition/check_floorplan_fault.log
	@echo "check_floorplan rejects the wrong settings"
	$(MAKE) --no-print-directory check-floorplan-chain-fault FAULT_STAGE=place

# chain 3 cut short on a stitched database must fail the chain item and no other
FAULT_STAGE ?= global_place
CHAIN_FAULT_LOG = build/pim_partition/check_floorplan_chain_fault.log
check-floorplan-chain-fault: build/pim_partition/$(FAULT_STAGE).odb
	@if LEVEL=pim_partition STAGE=$(FAULT_STAGE) SCAN_EDIT=tests/cases/scan_broken_chain.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(CHAIN_FAULT_LOG) 2>&1; then \
	  echo "check_floorplan passed a broken scan chain"; exit 1; \
	fi
	grep -A 4 "^FLOORPLAN FAIL" $(CHAIN_FAULT_LOG)
	grep -q "^FLOORPLAN FAIL scan chains" $(CHAIN_FAULT_LOG)
	grep -q "^  chain 3 has" $(CHAIN_FAULT_LOG)
	@if grep "^FLOORPLAN FAIL" $(CHAIN_FAULT_LOG) | grep -v "FAIL scan chains"; then \
	  echo "the broken chain failed other items too"; exit 1; \
	fi
	@echo "check_floorplan rejects the broken chain"

# the top's global route and the detailed router's pin access on one partition placed from its abstract; the
# same abstract with its pins moved under the obstruction must fail
ABSTRACT_CHECK = $(CHECKS)/abstract_access
abstract-access: build/pim_partition/views/pim_partition.lef
	@mkdir -p $(ABSTRACT_CHECK)
	OUT_DIR=$(ABSTRACT_CHECK) $(OPENROAD) scripts/abstract_access.tcl > $(ABSTRACT_CHECK)/access.log 2>&1 || \
	  { tail -n 5 $(ABSTRACT_CHECK)/access.log; exit 1; }
	@grep "^abstract\|^ABSTRACT" $(ABSTRACT_CHECK)/access.log
	tests/cases/abstract_buried_pins.sh $< $(ABSTRACT_CHECK)/buried.lef
	@if ABSTRACT=$(ABSTRACT_CHECK)/buried.lef OUT_DIR=$(ABSTRACT_CHECK)/buried $(OPENROAD) scripts/abstract_access.tcl \
	    > $(ABSTRACT_CHECK)/buried.log 2>&1; then \
	  echo "abstract_access passed an abstract with buried pins"; exit 1; \
	fi
	grep -q "^ABSTRACT ACCESS FAIL" $(ABSTRACT_CHECK)/buried.log
	@echo "abstract_access rejects buried pins"

# the signal wires' calibration (flow/rc_calibration.tcl) from the partition's global route and its routed
# extraction, and the estimates' endpoint error against that extraction before and after it
WIRE_RC_DIR := build/pim_partition/wire_rc
# both read a routed partition as it is and never build one
WIRE_RC_INPUTS := build/pim_partition/grt.odb build/pim_partition/route.odb build/pim_partition/route.spef
wire-rc-calibration:
	@for file in $(WIRE_RC_INPUTS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(WIRE_RC_DIR)
	for stage in route grt; do \
	  LEVEL=pim_partition WIRE_RC_OUT=$(WIRE_RC_DIR)/kit WIRE_RC_STAGE=$$stage WIRE_RC_CALIBRATION=0 \
	    $(OPENROAD) scripts/wire_rc_nets.tcl > $(WIRE_RC_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/wire_rc_fit.py $(WIRE_RC_DIR)/kit build/pim_partition/route.spef --write flow/rc_calibration.tcl

estimate-error:
	@for file in $(WIRE_RC_INPUTS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(WIRE_RC_DIR)
	for estimate in global_routing placement; do \
	  for rc in kit flow/rc_calibration.tcl; do \
	    name=$$estimate.$$(basename $$rc .tcl); \
	    LEVEL=pim_partition ESTIMATE=$$estimate ESTIMATE_RC=$$rc ESTIMATE_OUT=$(WIRE_RC_DIR)/$$name \
	      $(OPENROAD) scripts/estimate_error.tcl > $(WIRE_RC_DIR)/$$name.log 2>&1 || exit 1; \
	    echo "$$estimate estimate, $$rc:"; python3 scripts/estimate_error.py $(WIRE_RC_DIR)/$$name || exit 1; \
	  done; \
	done

# a slack list with a short line and a SPEF cut inside a net must stop both scripts
check-wire-rc-fault:
	@if python3 scripts/estimate_error.py tests/cases/estimate_error_unparsed > /dev/null 2>&1; then \
	  echo "estimate_error.py read a short line"; exit 1; \
	fi
	@python3 scripts/estimate_error.py tests/cases/estimate_error_unparsed 2>&1 | grep -q "unparsed line"
	@if python3 scripts/wire_rc_fit.py tests/cases tests/cases/wire_rc_truncated.spef > /dev/null 2>&1; then \
	  echo "wire_rc_fit.py read a truncated SPEF"; exit 1; \
	fi
	@python3 scripts/wire_rc_fit.py tests/cases tests/cases/wire_rc_truncated.spef 2>&1 | grep -q "ends inside a net"
	@echo "estimate_error.py and wire_rc_fit.py reject the bad inputs"

# the join of both levels' parasitics on a hand-written net: a partition in other units joins as the same network,
# and a port net whose load pin floats must fail
STITCH_CASES := build/checks/flat_stitch_cases
flat-stitch-cases:
	@mkdir -p $(STITCH_CASES)
	python3 tests/cases/flat_spef_variants.py tests/cases/flat_spef_partition.spef $(STITCH_CASES)
	python3 scripts/flat_spef_stitch.py tests/cases/flat_spef_top.spef tests/cases/flat_spef_partition.spef \
	  $(STITCH_CASES)/top_ohm.spef $(STITCH_CASES)/partition.spef
	python3 scripts/flat_spef_stitch.py tests/cases/flat_spef_top.spef $(STITCH_CASES)/partition_kilohm.spef \
	  $(STITCH_CASES)/top_kilohm.spef $(STITCH_CASES)/partition.spef
	sed -n '/^\*D_NET/,$$p' $(STITCH_CASES)/top_ohm.spef > $(STITCH_CASES)/nets_ohm.txt
	sed -n '/^\*D_NET/,$$p' $(STITCH_CASES)/top_kilohm.spef > $(STITCH_CASES)/nets_kilohm.txt
	cmp $(STITCH_CASES)/nets_ohm.txt $(STITCH_CASES)/nets_kilohm.txt
	@if python3 scripts/flat_spef_stitch.py tests/cases/flat_spef_top.spef $(STITCH_CASES)/partition_open.spef \
	    $(STITCH_CASES)/top_open.spef $(STITCH_CASES)/partition.spef > $(STITCH_CASES)/open.log 2>&1; then \
	  echo "the join passed a floating load pin"; exit 1; \
	fi
	grep -q "no resistive path from their driver" $(STITCH_CASES)/open.log
	@echo "the join converts units and rejects a floating load pin"

# continuous integration: the sources' checks and the quick flow run side by side
CI_CORES ?= 5
ci: flat-stitch-cases check-wire-rc-fault
	$(MAKE) -j3 ci-signoff-partition ci-signoff-top ci-flow ci-eco

ci-eco:
	$(MAKE) eco-rtl
	$(MAKE) eco-rtl-fault

ci-signoff-partition: $(REGFILE_VIEWS)
	$(SIGNOFF) signoff/pim_partition.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/pim_partition

ci-signoff-top: $(REGFILE_VIEWS)
	$(SIGNOFF) signoff/pim_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/pim_top

# synthesis, floorplan, grid and global placement of the partition, its floorplan and abstract checks, and both
# levels' early run
ci-flow:
	$(MAKE) global-place LEVEL=pim_partition THREADS=4
	$(MAKE) check-floorplan-ci LEVEL=pim_partition THREADS=4
	$(MAKE) abstract-access LEVEL=pim_partition THREADS=4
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
	grep -q "FLOORPLAN FAIL utilization" build/pim_partition/check_floorplan_fault.log
	@echo "check_floorplan rejects the wrong settings"
	$(MAKE) --no-print-directory check-floorplan-chain-fault FAULT_STAGE=global_place

early:
	$(MAKE) place LEVEL=pim_partition
	$(MAKE) synth LEVEL=pim_top
	$(SIGNOFF) signoff/pim_partition.toml --early build/pim_partition/place.odb
	$(SIGNOFF) signoff/pim_top.toml --early build/pim_top/synth.v

# sign-off groups that need only the sources
bench: $(REGFILE_VIEWS)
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

# functional ECO of the partition on its routed database (flow/eco_function.tcl)
# the revised RTL is synthesized by the base's script, both netlists are flattened and compared by
# scripts/eco_cones.py, and the patch goes into a copy of build/pim_partition/final.odb, which must exist
# (make gds views): a dependency here would rebuild the base whenever a shared flow file changes
ECO_BUILD := build/pim_partition_eco
ECO_RTL_FILES = $(shell jq -r '.files[]' designs/pim_partition_eco.json)
ECO_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))
ECO_ENV := LEVEL=pim_partition BUILD_DIR=$(ECO_BUILD)
eco-function: eco-rtl
	@test -f build/pim_partition/final.odb -a -f build/pim_partition/synth.v -a -f build/pim_partition/views_SS.spef || \
	  { echo "eco-function needs the base partition's synth.v and final.odb (make gds views)"; exit 1; }
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" PARAMETERS="$(PARAMETERS)" $(YOSYS) -c flow/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	grep "cells$$" $(ECO_BUILD)/synth_stat.txt | tail -1
	for netlist in pim_partition pim_partition_eco; do \
	  $(ECO_ENV) NETLIST=build/$$netlist/synth.v JSON=$(ECO_BUILD)/$$netlist.json $(YOSYS) -q -c flow/eco_flatten.tcl \
	    > $(ECO_BUILD)/flatten_$$netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/flatten_$$netlist.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/eco_cones.py $(ECO_BUILD)/pim_partition.json $(ECO_BUILD)/pim_partition_eco.json \
	  $(ECO_BUILD)/eco_patch.txt $(ECO_LIBERTY) > $(ECO_BUILD)/eco_cones.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_cones.log; exit 1; }
	tail -3 $(ECO_BUILD)/eco_cones.log
	$(ECO_ENV) $(ROUTE_LOCK) $(OPENROAD_ROUTE) flow/eco_function.tcl > $(ECO_BUILD)/eco_function.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco_function.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco_function.log
	$(MAKE) --no-print-directory eco-compare ECO_LAYOUT=$(ECO_BUILD)/final.v
	$(ECO_ENV) scripts/write_gds.sh pim_partition
	for corner in $(CORNERS); do \
	  $(ECO_ENV) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(ECO_BUILD)/views_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/views_$$corner.log; exit 1; }; \
	done

# a layout netlist against the revision's synthesized one, endpoint by endpoint on random words (not a proof)
ECO_LAYOUT ?= $(ECO_BUILD)/final.v
eco-compare:
	$(ECO_ENV) LAYOUT=1 NETLIST=$(ECO_LAYOUT) JSON=$(ECO_LAYOUT:.v=.json) $(YOSYS) -q -c flow/eco_flatten.tcl \
	  > $(ECO_LAYOUT:.v=_flatten.log) 2>&1 || { tail -20 $(ECO_LAYOUT:.v=_flatten.log); exit 1; }
	$(PYTHON_EXE) scripts/eco_cones.py --compare $(ECO_LAYOUT:.v=.json) $(ECO_BUILD)/pim_partition_eco.json $(ECO_LIBERTY) \
	  > $(ECO_LAYOUT:.v=_compare.log) 2>&1; status=$$?; tail -n 3 $(ECO_LAYOUT:.v=_compare.log); exit $$status

# the base's own final netlist must differ from the revision
eco-compare-fault:
	@if $(MAKE) --no-print-directory eco-compare ECO_LAYOUT=build/pim_partition/final.v > build/eco_compare_fault.log 2>&1; then \
	  echo "eco-compare passed the base netlist"; exit 1; \
	fi
	grep "FAIL$$" build/eco_compare_fault.log

# the ECO revision's sign-off groups that need only the sources
eco-signoff: eco-rtl $(REGFILE_VIEWS)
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
FLAT_TOP_OUT ?= $(TOP_TIMING_OUT)
FLAT_JOBS ?= 2
flat-timing:
	@mkdir -p $(CHECKS)
	-TOP_OUT=$(FLAT_TOP_OUT) JOBS=$(FLAT_JOBS) OUT_DIR=$(CHECKS)/flat scripts/flat_timing.sh > $(CHECKS)/flat_timing.log 2>&1

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks, as steps that run
# side by side once their inputs are there (runs/make_signoff_schedule.rst); each step writes its end time to
# build/signoff/times.txt, and each sign-off run its start too
TIMES := build/signoff/times.txt
SIGNOFF_THREADS ?= 11
SIDE_THREADS ?= 4
SIGNOFF_TIMING_CORES ?= 3
# a whole run gives the top its verdict; SIGNOFF_TOP_SPLIT=1 splits it for a quicker look, with no verdict
SIGNOFF_TOP_SPLIT ?= 0
SCHEDULED := $(MAKE) PARTITION_SCHEDULED=1
TOP_OUT := build/signoff/pim_top
TOP_TIMING_OUT := $(if $(filter 1,$(SIGNOFF_TOP_SPLIT)),build/signoff/pim_top_timing,$(TOP_OUT))
TOP_REST_ONLY := --only function,logic,layout,decks,project
stamp = echo "$(1) $$(date -u +%FT%TZ)" >> $(TIMES)
run_step = $(1) > build/signoff/$(2).log 2>&1 || { tail -n 20 build/signoff/$(2).log; exit 1; }

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/pim_partition.log build/signoff/pim_top.log build/signoff/pim_top_timing.log
	@echo "start $$(date -u +%FT%TZ) THREADS=$(SIGNOFF_THREADS) SIDE_THREADS=$(SIDE_THREADS)" > $(TIMES)
	$(MAKE) -j8 signoff-flat signoff-own-layout signoff-top-timing
	@$(call stamp,end)
	@grep -h "^SIGNOFF" build/signoff/pim_partition.log build/signoff/pim_top*.log || true
	@grep -h "PASS$$\|FAIL$$" $(CHECKS)/*.log | grep -v "^scan flush chain" | sort | uniq

.PHONY: signoff-top-synth signoff-partition-tree signoff-top-grt signoff-top-route signoff-partition-gds \
  signoff-partition signoff-top-gds signoff-own-layout signoff-top-timing signoff-top signoff-flat

signoff-top-synth:
	$(call run_step,$(MAKE) synth LEVEL=pim_top,synth_pim_top)
	@$(call stamp,top synthesis)

# the abstract and the tree-stage timing views, from which the top starts
signoff-partition-tree:
	$(call run_step,$(MAKE) abstract abstract-access tree-views LEVEL=pim_partition \
	  THREADS=$(SIGNOFF_THREADS),partition_tree)
	@$(call stamp,partition tree views)

# the top's stages before its detailed route take few threads, since they run beside the partition's route
signoff-top-grt: signoff-partition-tree signoff-top-synth
	$(call run_step,$(SCHEDULED) grt LEVEL=pim_top THREADS=$(SIDE_THREADS),grt_pim_top)
	@$(call stamp,top global route)

signoff-top-route: signoff-top-grt
	$(call run_step,$(SCHEDULED) route LEVEL=pim_top THREADS=$(SIGNOFF_THREADS),route_pim_top)
	@$(call stamp,top detailed route)

signoff-partition-gds: signoff-partition-tree
	$(call run_step,$(MAKE) gds views LEVEL=pim_partition THREADS=$(SIGNOFF_THREADS),gds_pim_partition)
	@$(call stamp,partition views)

signoff-partition: signoff-partition-gds
	@$(call stamp,partition sign-off start)
	-signoff run -j $(SIDE_THREADS) signoff/pim_partition.toml --out build/signoff/pim_partition \
	  > build/signoff/pim_partition.log 2>&1
	@$(call stamp,partition sign-off end)

signoff-top-gds: signoff-top-route signoff-partition-gds
	$(call run_step,$(SCHEDULED) gds LEVEL=pim_top THREADS=$(SIGNOFF_THREADS),gds_pim_top)
	@$(call stamp,top gds)

signoff-own-layout: signoff-top-gds
	$(MAKE) own-checks-layout THREADS=$(SIDE_THREADS)
	@$(call stamp,own checks on the final databases)

# the top's sign-off in two runs side by side: the timing group, whose two audits at SS take an hour in one
# OpenROAD session after another, and the rest, whose levels check reads the partition's finished run; together
# they run every check, and only a whole run (SIGNOFF_TOP_SPLIT=0) gives the top a verdict
signoff-top-timing: signoff-top-gds
ifeq ($(SIGNOFF_TOP_SPLIT),1)
	@$(call stamp,top timing sign-off start)
	-signoff run -j $(SIGNOFF_TIMING_CORES) signoff/pim_top.toml --only timing,record --out $(TOP_TIMING_OUT) \
	  > build/signoff/pim_top_timing.log 2>&1
	@$(call stamp,top timing sign-off end)
endif

signoff-top: signoff-top-gds signoff-partition
	@$(call stamp,top sign-off start)
	-signoff run -j $(SIGNOFF_THREADS) signoff/pim_top.toml $(if $(filter 1,$(SIGNOFF_TOP_SPLIT)),$(TOP_REST_ONLY)) \
	  --out $(TOP_OUT) > build/signoff/pim_top.log 2>&1
	@$(call stamp,top sign-off end)

# flat timing starts when the rest of the top's sign-off has freed its memory, and reads the timing run's
# parasitics once that run's SS and FF sessions have read them whole
signoff-flat: signoff-top signoff-partition
	@$(call stamp,flat timing start)
	@for corner in SS FF; do \
	  until grep -qs "^SCRIPT FINISHED" $(TOP_TIMING_OUT)/timing/func/$$corner/sta.log || \
	    grep -qs "^top timing sign-off end " $(TIMES) || [ $(SIGNOFF_TOP_SPLIT) != 1 ]; do \
	    sleep 60; \
	  done; \
	done
	$(MAKE) flat-timing
	@$(call stamp,flat timing end)

# the hand-off to chip integration in build/handoff/REVISION/LEVEL, copied from the flow's folders and the sign-off
# runs; the ECO's sign-off has no target here and writes to the command's own default folder
HANDOFF_ROOT ?= build
ECO_SIGNOFF_OUT ?= build/signoff/pim_partition_eco
handoff:
	HANDOFF_ROOT=$(HANDOFF_ROOT) PARTITION_SIGNOFF=signoff/pim_partition TOP_SIGNOFF=$(TOP_OUT:build/%=%) \
	  TOP_PARASITICS=$(TOP_TIMING_OUT:build/%=%) ECO_SIGNOFF=$(ECO_SIGNOFF_OUT:build/%=%) scripts/handoff.sh
