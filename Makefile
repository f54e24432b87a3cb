# Rosario-BIE build

BUILD ?= build
SIGNOFF ?= signoff

# Part
# make alone builds and signs the 125 MHz part (core clock 8 ns) in $(BUILD). GRADE=133 builds the 133 MHz speed grade
# (7.5 ns) from the same sources in a folder of its own, $(BUILD)/grade_133, and signs it with the levels
# rosario_quad_133 and rosario_bie_133.
GRADE ?=
ifeq ($(GRADE),)
CORE_PERIOD := 8.0
LEVEL_SUFFIX :=
else ifeq ($(GRADE),133)
CORE_PERIOD := 7.5
LEVEL_SUFFIX := _133
PART_125_BUILD := $(BUILD)
BUILD := $(BUILD)/grade_133
else
$(error GRADE must be empty, for the 125 MHz part, or 133)
endif
export GRADE CORE_PERIOD

# The part's record, an input of every stage, so that a stage reruns when the part changes
PART_FILE := $(BUILD)/part.txt
PART_TEXT := grade=$(GRADE) core_period_ns=$(CORE_PERIOD)
$(shell mkdir -p $(BUILD) && { test "$$(cat $(PART_FILE) 2>/dev/null)" = "$(PART_TEXT)" || echo "$(PART_TEXT)" > $(PART_FILE); })

# Sign-off configuration and report folder of a level
level_config = signoff/$(1)$(LEVEL_SUFFIX).toml
level_out = $(BUILD)/signoff/$(1)$(LEVEL_SUFFIX)
SIGNOFF_CORES ?= 4
PYTHON_EXE ?= python3

include tools/tools.mk

.PHONY: all check-tools equiv-quad equiv-top check-flow cts-quad route-quad final-quad cts-top route-top final-top check-clocks synth-quad synth-top floorplan-quad place-quad views-quad floorplan-top place-top \
        check-floorplan bench early early-quad early-top design-checks ci signoff clean FORCE \
        views-top parasitics handoff scan-sim xreset-rtl xreset-netlist flat-timing \
        check-routed power-runs check-ir test-check-ir check-workload-power test-check-workload-power enable-timing pictures level-timing trial-timing check-layouts-1.0 \
        design-checks-quad design-checks-top ci-layout check-margins scan-list bist-gates integration-figures \
        bist-gates-faults

all: place-top

# Sources, each folder's packages first
rtl_of = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
QUAD_RTL := $(call rtl_of,rtl/common) $(call rtl_of,rtl/quad)
TOP_RTL := $(QUAD_RTL) $(call rtl_of,rtl/top)

# Stage stamps
# A stage reruns when the sha256 of its inputs differs from the one in its stamp, whatever the files' dates.
inputs_sum = cat $(1) | sha256sum | cut -d' ' -f1
unchanged = test -s $(3) && test "$$($(call inputs_sum,$(2)))" = "$$(cat $(1) 2>/dev/null)" && echo "$(notdir $(3)): inputs unchanged"
stamp = $(call inputs_sum,$(2)) > $(1)

SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk /opt/signoff/sdc.tcl $(PART_FILE)

# Partition synthesis
QUAD_SYNTH := $(BUILD)/rosario_quad/synth
QUAD_SYNTH_INPUTS := $(QUAD_RTL) constraints/rosario_quad.sdc $(SYNTH_INPUTS)

synth-quad: $(QUAD_SYNTH)/stamp

$(QUAD_SYNTH)/stamp: FORCE
	@mkdir -p $(@D)
	@$(call unchanged,$@,$(QUAD_SYNTH_INPUTS),$(@D)/rosario_quad.v) || { \
	  echo "synth-quad: synthesizing rosario_quad, log in $(@D)/synth.log"; \
	  $(SYNTH) $(SYNTH_SCRIPT) top=rosario_quad out=$(@D) sdc=constraints/rosario_quad.sdc threads=$(SYNTH_THREADS) \
	    $(QUAD_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  cp constraints/rosario_quad.sdc $(@D)/rosario_quad.sdc; \
	  tail -1 $(@D)/cells.txt; \
	  $(call stamp,$@,$(QUAD_SYNTH_INPUTS)); }

# Top synthesis, with the partition as a black box
TOP_SYNTH := $(BUILD)/rosario_bie/synth
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/rosario_bie.sdc $(SYNTH_INPUTS)

synth-top: $(TOP_SYNTH)/stamp

$(TOP_SYNTH)/stamp: FORCE
	@mkdir -p $(@D)
	@$(call unchanged,$@,$(TOP_SYNTH_INPUTS),$(@D)/rosario_bie.v) || { \
	  echo "synth-top: synthesizing rosario_bie, log in $(@D)/synth.log"; \
	  $(SYNTH) $(SYNTH_SCRIPT) top=rosario_bie out=$(@D) sdc=constraints/rosario_bie.sdc blackbox=rosario_quad \
	    threads=$(SYNTH_THREADS) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  cp constraints/rosario_bie.sdc $(@D)/rosario_bie.sdc; \
	  tail -1 $(@D)/cells.txt; \
	  $(call stamp,$@,$(TOP_SYNTH_INPUTS)); }

# Physical flow
FLOW_TARGETS := floorplan-quad place-quad views-quad floorplan-top place-top final-quad final-top
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
$(FLOW_TARGETS):
	@echo "$@: flow/flow.mk is missing, so this stage can't run"; exit 1
endif

# Floorplan and scan targets on the placed levels
check-floorplan: place-quad place-top
	@test -f scripts/check_floorplan.tcl || { echo "check-floorplan: scripts/check_floorplan.tcl is missing"; exit 1; }
	@for level in rosario_quad rosario_bie; do \
	  echo "check-floorplan: $$level"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD) $(PNR) scripts/check_floorplan.tcl || exit 1; \
	done

# Installed tools
check-tools:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done; echo "check-tools: all found"

# Routing and final timing of both levels
check-flow: final-quad final-top
	@BUILD_DIR=$(BUILD) bash scripts/check_flow.sh

# Equivalence of each level's final netlist with the RTL
equiv-quad: final-quad
	$(EQUIV) rosario_quad $(QUAD)/final.odb $(QUAD_RTL)

equiv-top: final-top
	$(EQUIV) rosario_bie $(TOP)/final.odb $(TOP_RTL)

# Testbench on the RTL
bench:
	@test -f tools/bench_sim.sh || { echo "bench: tools/bench_sim.sh is missing"; exit 1; }
	bash tools/bench_sim.sh

# Read suppression bench of the partition, and both benches failing with the held bit's clear removed
.PHONY: hold-bench hold-fault probe-fault

hold-bench:
	PERIOD_NS=$(CORE_PERIOD) HOLD_BUILD=$(abspath $(BUILD))/hold/bench bash tests/run_hold_bench.sh 1 2 3 4

hold-fault:
	PERIOD_NS=$(CORE_PERIOD) HOLD_BUILD=$(abspath $(BUILD))/hold bash tests/hold_fault.sh

# The top-level probe bench on clean RTL and on the capture gate and bank write faults
probe-fault:
	PERIOD_NS=$(CORE_PERIOD) PROBE_BUILD=$(abspath $(BUILD))/probe bash tests/probe_fault.sh

# Sign-off checks of the sources alone, coverage included since the RTL freeze
DESIGN_CHECKS := lock,design,bench,mutants,coverage

design-checks: design-checks-quad design-checks-top

design-checks-quad design-checks-top:
	@level=$(if $(filter design-checks-quad,$@),rosario_quad,rosario_bie); \
	$(SIGNOFF) run $(call level_config,$${level}) --only $(DESIGN_CHECKS) -j $(SIGNOFF_CORES) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/design/$$level

# Constraints before routing, on the placed DEF where the flow exists, else on the netlist
ifneq ($(wildcard flow/flow.mk),)
early-quad: place-quad
early-top: place-top
else
early-quad: synth-quad
early-top: synth-top
endif

early: early-quad early-top

early-quad early-top:
	@level=$(if $(filter early-quad,$@),rosario_quad,rosario_bie); \
	view=$(BUILD)/$$level/place.def; \
	test -f $$view || view=$(BUILD)/$$level/synth/$$level.v; \
	echo "$@: $$level on $$view"; \
	$(SIGNOFF) run $(call level_config,$${level}) --early $$view -j $(SIGNOFF_CORES) -D build=$(BUILD) --out $(BUILD)/signoff/early/$$level

# Top views: the abstract, one timing view a corner and one plain SDC a mode, each in a session of its own
views-top: final-top $(TOP)/views.stamp

$(TOP)/views.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/final.odb $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/views.tcl,$(TOP)/views/rosario_bie.lef,views-top,$(TOP)/views.log,for corner in slow typ fast; do BUILD_DIR=$(BUILD) CORNER=$$corner $(PNR) flow/top/views.tcl || exit 1; done; for mode in func shift capture bist; do BUILD_DIR=$(BUILD) MODE=$$mode $(PNR) flow/top/views.tcl || exit 1; done)

# Parasitics of each level at the slow, typical and fast corners
parasitics: final-quad final-top $(QUAD)/parasitics.stamp $(TOP)/parasitics.stamp

$(QUAD)/parasitics.stamp $(TOP)/parasitics.stamp: FORCE
	$(call flow_stage,$@,$(@D)/final.odb $(FLOW_COMMON),$(@D)/parasitics/$(notdir $(@D))_fast.spef,parasitics-$(notdir $(@D)),$(@D)/parasitics.log,for corner in slow typ fast; do BUILD_DIR=$(BUILD) LEVEL=$(notdir $(@D)) CORNER=$$corner $(PNR) flow/common/parasitics.tcl || exit 1; done)

# Scan chain list of both levels, a hand-off view for the tester and pattern generation
scan-list: final-quad final-top
	BUILD_DIR=$(BUILD) $(PNR) scripts/write_scan_chains.tcl

# Scan shift simulation through every chain of the final netlists, checked against the chain list
scan-sim: scan-list
	BUILD_DIR=$(BUILD) bash tools/scan_sim.sh

# Memory BIST from the TAP on the final netlists, with banks made to fail by instance
bist-gates: final-quad final-top
	BUILD_DIR=$(BUILD) bash tools/bist_gates_sim.sh

bist-gates-faults: final-quad final-top
	BUILD_DIR=$(BUILD) bash tools/bist_gates_sim.sh faults

# Four-state reset check on the RTL and on the final netlists
xreset-rtl:
	BUILD_DIR=$(BUILD) bash tools/xreset_sim.sh rtl

xreset-netlist: final-quad final-top
	BUILD_DIR=$(BUILD) bash tools/xreset_sim.sh netlist

# Flat timing and clocks across the hierarchy, one session for each mode and corner
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast

flat-timing: parasitics
	@mkdir -p $(BUILD)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(BUILD)/flat/$${mode}_$$corner.log; \
	    echo "flat-timing: $$mode mode at the $$corner corner, log in $$log"; \
	    MODE=$$mode CORNER=$$corner BUILD_DIR=$(BUILD) $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -e '^figure' -e '^flat: flat\.' $$log; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "flat-timing: $$failed sessions failed"; exit 1; }

# Each level's timing on its extracted wires by path class, one session for each level, mode and corner
# level_times runs the sessions on the final databases in the folder given first, at this part's core period, and writes
# the reports under the folder given second.
level_times = failed=0; \
	for level in rosario_quad rosario_bie; do \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      mkdir -p $(2); log=$(2)/$${level}_$${mode}_$$corner.log; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner BUILD_DIR=$(1) TIMING_DIR=$(2) $(PNR) scripts/level_timing.tcl > $$log 2>&1 \
	        || { failed=$$((failed + 1)); tail -n 5 $$log; }; \
	      grep '^timing\.' $$log; \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "level timing: $$failed sessions failed"; exit 1; }

level-timing: parasitics
	@$(call level_times,$(BUILD),$(BUILD)/timing)

# Trial timing of the grade: the 125 MHz part's final databases and wires, timed at the grade's period, by level and flat
trial-timing:
	@test "$(GRADE)" = 133 || { echo "trial-timing: run it with GRADE=133"; exit 1; }
	@$(MAKE) --no-print-directory GRADE= BUILD=$(PART_125_BUILD) parasitics
	@$(call level_times,$(PART_125_BUILD),$(BUILD)/trial/levels)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    mkdir -p $(BUILD)/trial/flat; log=$(BUILD)/trial/flat/$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner BUILD_DIR=$(PART_125_BUILD) FLAT_DIR=$(BUILD)/trial/flat $(PNR) scripts/flat_timing.tcl > $$log 2>&1; \
	    grep -q '^flat: flat\.' $$log || { failed=$$((failed + 1)); tail -n 5 $$log; }; \
	    grep -e '^figure' -e '^flat: flat\.' -e '^flat: class' -e '^flat: all' $$log; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "trial-timing: $$failed flat sessions did not finish"; exit 1; }

# The 125 MHz part's layouts against release 1.0's, by a digest of each GDS without its dates
# Releases 1.0 and 1.1 built the same 125 MHz layouts. Release 1.2 changed the RTL, so this target applies only to a
# checkout of those releases' commits, and the sign-off and CI no longer run it.
check-layouts-1.0: final-quad final-top
	@test -z "$(GRADE)" || { echo "check-layouts-1.0: the grade has layouts of its own; run it without GRADE"; exit 1; }
	python3 scripts/layout_digest.py --check runs/release_1.0_layouts.txt \
	  rosario_quad=$(QUAD)/final.gds rosario_bie=$(TOP)/final.gds

# Hold cells, scan wire, utilization and channels of the final databases
check-routed: final-quad final-top
	@failed=0; \
	for level in rosario_quad rosario_bie; do \
	  echo "check-routed: $$level"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD) $(PNR) scripts/check_routed.tcl || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "check-routed: $$failed levels failed"; exit 1; }

# Slew and load against the repair's margins, on the extracted wires of the final databases
check-margins: parasitics
	@failed=0; \
	for level in rosario_quad rosario_bie; do \
	  echo "check-margins: $$level"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD) $(PNR) scripts/check_margins.tcl || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "check-margins: $$failed levels failed"; exit 1; }

# IR drop summed over the levels, from power runs on the workload and on BIST
POWER_RUNS := $(BUILD)/signoff/power
power_args = -D power_run=test=$(1),seed=$(2) -D power_from=$(1)_start_ns -D power_to=$(1)_end_ns

# The four runs go side by side, each with its log beside its report.
power-runs: final-quad final-top views-quad
	@mkdir -p $(POWER_RUNS); pids=""; \
	for level in rosario_quad rosario_bie; do \
	  $(SIGNOFF) run $(call level_config,$${level}) --only power,ir -j $(SIGNOFF_CORES) -D build=$(BUILD) \
	    $(call power_args,workload,1) --out $(POWER_RUNS)/$${level}_workload > $(POWER_RUNS)/$${level}_workload.log 2>&1 & \
	  pids="$$pids $$!"; \
	  $(SIGNOFF) run $(call level_config,$${level}) --only power,ir -j $(SIGNOFF_CORES) -D build=$(BUILD) \
	    $(call power_args,bist,2) --out $(POWER_RUNS)/$${level}_bist > $(POWER_RUNS)/$${level}_bist.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	tail -n 3 $(POWER_RUNS)/*.log; \
	test $$failed -eq 0 || { echo "power-runs: $$failed runs failed"; exit 1; }

check-ir:
	python3 scripts/check_ir.py \
	  --quad-workload $(POWER_RUNS)/rosario_quad_workload/report.json --quad-bist $(POWER_RUNS)/rosario_quad_bist/report.json \
	  --top-workload $(POWER_RUNS)/rosario_bie_workload/report.json --top-bist $(POWER_RUNS)/rosario_bie_bist/report.json

# Figures for the integration notes: the clock window of every mode and corner, the current at each supply tap,
# and the distance from each die edge to the nearest shape on every metal layer
integration-figures:
	@mkdir -p $(BUILD)/integration
	@python3 scripts/clock_window.py clk $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/netlists_$(mode)_$(corner)/clocks.txt)) \
	  > $(BUILD)/integration/clock_window.txt; code=$$?; cat $(BUILD)/integration/clock_window.txt; test $$code -eq 0
	@python3 scripts/tap_currents.py $(TOP)/views/rosario_bie.lef $(POWER_RUNS)/rosario_bie_bist $(POWER_RUNS)/rosario_bie_workload \
	  > $(BUILD)/integration/tap_currents.txt; code=$$?; cat $(BUILD)/integration/tap_currents.txt; test $$code -eq 0
	@$(PYTHON_EXE) scripts/edge_distances.py $(TOP)/final.gds $(TOP)/views/rosario_bie.lef \
	  > $(BUILD)/integration/edge_distances.txt; code=$$?; cat $(BUILD)/integration/edge_distances.txt; test $$code -eq 0

test-check-ir:
	bash scripts/test_check_ir.sh

# Partition workload power against the part's target, from the same power runs
check-workload-power:
	python3 scripts/check_workload_power.py --period $(CORE_PERIOD) \
	  --quad-workload $(POWER_RUNS)/rosario_quad_workload/report.json --quad-bist $(POWER_RUNS)/rosario_quad_bist/report.json \
	  --top-workload $(POWER_RUNS)/rosario_bie_workload/report.json --top-bist $(POWER_RUNS)/rosario_bie_bist/report.json

test-check-workload-power:
	bash scripts/test_check_workload_power.sh

# The partition's bank enable paths at synthesis and at placement, at the part's core period
enable-timing: place-quad
	@for stage in synth place; do \
	  STAGE=$$stage BUILD_DIR=$(BUILD) $(PNR) scripts/enable_timing.tcl > $(QUAD)/enable_timing_$$stage.log 2>&1 \
	    || { tail -n 5 $(QUAD)/enable_timing_$$stage.log; exit 1; }; \
	  grep '^enable-timing' $(QUAD)/enable_timing_$$stage.log | sed -n '1,4p;$$p'; \
	done

# Power by group of each level on both power runs, from the runs' own activity, wires and port loads
POWER_GROUPS ?= $(BUILD)/power_groups

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUPS); failed=0; \
	for level in rosario_quad rosario_bie; do \
	  for run in workload bist; do \
	    log=$(POWER_GROUPS)/$${level}_$$run.log; \
	    echo "power-groups: $$level on the $$run run, log in $$log"; \
	    LEVEL=$$level POWER_RUN=$(POWER_RUNS)/$${level}_$$run BUILD_DIR=$(BUILD) $(POWER_TIMER) scripts/power_groups.tcl > $$log 2>&1 \
	      || { failed=$$((failed + 1)); tail -n 3 $$log; }; \
	    grep -e '^power: sum ' -e '^clock: ' $$log; \
	  done; \
	done; \
	test $$failed -eq 0 || { echo "power-groups: $$failed runs failed"; exit 1; }

# Hand-off views for chip integration, gathered in one folder
HANDOFF := $(BUILD)/handoff

handoff: views-quad views-top parasitics scan-list metal-fill fill-timing
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc \
	  $(HANDOFF)/scan
	@for level in rosario_quad rosario_bie; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/gds/$$level.gds; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/lef/; \
	  cp $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/lib/; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/netlist/$$level.v; \
	  cp $(BUILD)/$$level/parasitics/*.spef $(HANDOFF)/spef/; \
	  for mode in func shift capture bist; do cp $(BUILD)/$$level/views/$${level}_$$mode.sdc $(HANDOFF)/sdc/ || exit 1; done; \
	done
	@cp $(TOP)/views/rosario_bie_scan_chains.txt $(HANDOFF)/scan/
	@cp $(METAL_FILL) $(HANDOFF)/gds/rosario_bie_metal_fill.gds
	@mkdir -p $(HANDOFF)/spef_with_fill; \
	for corner in slow typ fast; do \
	  cp $(FILL)/timing/top/rosario_bie/parasitics/rosario_bie_$$corner.spef \
	    $(HANDOFF)/spef_with_fill/rosario_bie_$${corner}_with_fill.spef || exit 1; \
	  for copy in u_quad_sw u_quad_nw u_quad_ne u_quad_se; do \
	    cp $(FILL)/timing/spef/$${copy}_$$corner.spef \
	      $(HANDOFF)/spef_with_fill/rosario_quad_$${copy}_$${corner}_with_fill.spef || exit 1; \
	  done; \
	done
	@cd $(HANDOFF) && sums=$$(find . -type f ! -name SHA256SUMS | sort | xargs sha256sum) && echo "$$sums" > SHA256SUMS
	@cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/SHA256SUMS))) files in $(HANDOFF), listed in SHA256SUMS"

# Block metal fill, handed off as a GDS of its own, and the representative fill on a scratch copy of the top's GDS
# The block's signed GDS stays unfilled (doc/floorplan.rst, section Fill). The block draws its own Metal1 to Metal5
# fill over the whole top; the copy then gets the kit's filler, as the chip runs it, for the other layers, with the
# Activ and GatPoly fill in tiles, since one run over the die needs more memory than the machine has.
FILL := $(BUILD)/fill
METAL_FILL := $(FILL)/rosario_bie_metal_fill.gds
FILL_WORKERS ?= 4
FILL_TILES ?= 3 2
FILL_PARALLEL ?= 2
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

metal-fill: final-top $(FILL)/metal_fill.stamp
$(FILL)/metal_fill.stamp: FORCE
	@mkdir -p $(FILL)
	$(call flow_stage,$@,$(TOP)/final.gds scripts/metal_fill.py,$(METAL_FILL),metal-fill,$(FILL)/metal_fill.log,$(PYTHON_EXE) scripts/metal_fill.py $(TOP)/final.gds $(METAL_FILL) --workers $(FILL_WORKERS) --report $(FILL)/metal_fill.txt)
	@cat $(FILL)/metal_fill.txt

fill: metal-fill $(FILL)/fill.stamp
$(FILL)/fill.stamp: $(FILL)/metal_fill.stamp FORCE
	$(call flow_stage,$@,$(TOP)/final.gds $(METAL_FILL) scripts/representative_fill.py,$(FILL)/top_filled.gds,fill,$(FILL)/fill.log,$(PYTHON_EXE) scripts/representative_fill.py $(TOP)/final.gds $(FILL)/top_filled.gds --block-fill $(METAL_FILL) --activ-tiles $(FILL_TILES) --parallel $(FILL_PARALLEL) --report $(FILL)/coverage.txt)
	@cat $(FILL)/coverage.txt

# Every 800 um window over the block with its own fill, stepped by 100 um, and the same check failing on a copy of
# the fill with one window emptied
WINDOW_FAULT_AT ?= 1300 800
check-windows: metal-fill
	$(PYTHON_EXE) scripts/check_windows.py $(TOP)/final.gds --fill $(METAL_FILL) --threads 4 --rst $(FILL)/windows_table.rst

windows-fault: metal-fill
	@mkdir -p $(FILL)/fault
	@$(PYTHON_EXE) tests/cases/fill/drop_window_fill.py $(METAL_FILL) $(FILL)/fault/metal_fill_window_emptied.gds $(WINDOW_FAULT_AT) \
	  > $(FILL)/fault/drop_window.log || { cat $(FILL)/fault/drop_window.log; exit 1; }
	@$(PYTHON_EXE) scripts/check_windows.py $(TOP)/final.gds --fill $(FILL)/fault/metal_fill_window_emptied.gds --threads 4 \
	  > $(FILL)/fault/windows.log 2>&1; \
	code=$$?; grep -v '^  ' $(FILL)/fault/windows.log; \
	if [ $$code -eq 1 ] && grep -q 'windows fail' $(FILL)/fault/windows.log; then \
	  echo "windows-fault: the window check fails on the fill with one window emptied, as it should"; \
	else \
	  echo "windows-fault: the window check did not fail on the fill with one window emptied (exit $$code)"; exit 1; \
	fi

# The kit's fill rules: its fill tables on the filled copy, and its whole deck, whose extra rules hold the fill's width,
# spacing and distance to TRANS, on a copy that keeps only the fill layers and TRANS
FILL_TABLES := --table=metalnfiller --table=activfiller --table=gatpolyfiller --table=topmetal1filler --table=topmetal2filler
check-fill-rules: fill
	@rm -rf $(FILL)/rules && mkdir -p $(FILL)/rules/tables $(FILL)/rules/extra
	@$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(FILL)/top_filled.gds) --topcell=rosario_bie --run_dir=$(abspath $(FILL)/rules/tables) \
	  $(FILL_TABLES) --density_thr=4 > $(FILL)/rules/tables/run.log 2>&1; \
	echo "check-fill-rules: fill tables on the filled copy, exit $$?"
	@$(PYTHON_EXE) scripts/fill_layers.py $(FILL)/top_filled.gds $(FILL)/rules/fill_only.gds
	@$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(FILL)/rules/fill_only.gds) --topcell=rosario_bie --run_dir=$(abspath $(FILL)/rules/extra) \
	  --no_density --density_thr=4 > $(FILL)/rules/extra/run.log 2>&1; \
	echo "check-fill-rules: the whole deck on the fill layers, exit $$?"
	$(PYTHON_EXE) scripts/fill_rules_report.py $(FILL)/rules/tables $(FILL)/rules/extra

# No fill inside a bank on Metal1 to Metal4, on the filled copy, and the same check failing on the block's fill drawn
# without the banks' no-fill markers
check-bank-fill: fill
	$(PYTHON_EXE) scripts/check_bank_fill.py $(FILL)/top_filled.gds --expect-banks 18

bank-fill-fault: final-top $(FILL)/fault.stamp
	@$(PYTHON_EXE) scripts/check_bank_fill.py $(TOP)/final.gds --fill $(FILL)/fault/metal_fill_no_keepouts.gds --expect-banks 18 \
	  > $(FILL)/fault/check.log 2>&1; \
	code=$$?; cat $(FILL)/fault/check.log; \
	if [ $$code -eq 1 ] && grep -q 'lie inside bank outlines' $(FILL)/fault/check.log; then \
	  echo "bank-fill-fault: the keep-out check fails on the fill drawn without markers, as it should"; \
	else \
	  echo "bank-fill-fault: the keep-out check did not fail on the fill drawn without markers (exit $$code)"; exit 1; \
	fi
$(FILL)/fault.stamp: FORCE
	@mkdir -p $(FILL)/fault
	$(call flow_stage,$@,$(TOP)/final.gds scripts/metal_fill.py,$(FILL)/fault/metal_fill_no_keepouts.gds,bank-fill-fault,$(FILL)/fault/fill.log,$(PYTHON_EXE) scripts/metal_fill.py $(TOP)/final.gds $(FILL)/fault/metal_fill_no_keepouts.gds --workers $(FILL_WORKERS) --strip-keepouts)

# Timing with the fill in scratch copies of the final databases, by level and flat, against the same timing without
# it: setup and hold with the fill tied to ground, and hold with it on the clock nets only; fails on any negative slack
fill-timing: fill parasitics $(FILL)/timing.stamp
$(FILL)/timing.stamp: FORCE
	$(call flow_stage,$@,$(FILL)/top_filled.gds $(QUAD)/final.odb $(TOP)/final.odb $(QUAD)/parasitics/rosario_quad_slow.spef $(TOP)/parasitics/rosario_bie_slow.spef $(wildcard scripts/fill_*) scripts/spef_mix.py scripts/level_timing.tcl scripts/flat_timing.tcl scripts/path_classes.tcl $(FLOW_COMMON) constraints/rosario_quad.sdc constraints/rosario_bie.sdc,$(FILL)/timing_table.rst,fill-timing,$(FILL)/timing.log,FILLED=$(FILL)/top_filled.gds SOURCE=$(BUILD) OUT=$(FILL)/timing PNR="$(PNR)" PYTHON=$(PYTHON_EXE) bash scripts/fill_timing.sh && $(PYTHON_EXE) scripts/fill_table.py $(FILL)/timing --rst $(FILL)/timing_table.rst)
	@$(PYTHON_EXE) scripts/fill_table.py $(FILL)/timing

# The kit's density deck on the filled copy, whose window rules must pass
# The deck's runner exits 1 on any marker, global rules too, so the run is judged by its end line and the report.
density: fill
	@rm -rf $(FILL)/density && mkdir -p $(FILL)/density
	@$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(FILL)/top_filled.gds) --topcell=rosario_bie --run_dir=$(abspath $(FILL)/density) \
	  --density_only --density_thr=4 > $(FILL)/density/run.log 2>&1; \
	grep -q 'Completed running Density checks' $(FILL)/density/run.log || { tail -n 20 $(FILL)/density/run.log; exit 1; }
	$(PYTHON_EXE) scripts/density_report.py $(FILL)/density/top_filled_rosario_bie_density.lyrdb $(FILL)/coverage.txt \
	  --rst $(FILL)/density_table.rst

fill-checks: check-windows windows-fault check-fill-rules check-bank-fill bank-fill-fault fill-timing density

# What the block and the fill put in each window that the density deck flags: a report for the chip, judging nothing
density-windows:
	$(PYTHON_EXE) scripts/density_windows.py $(FILL)/top_filled.gds $(FILL)/density/top_filled_rosario_bie_density.lyrdb \
	  --rst $(FILL)/density_windows.rst

# The fill's own checks on hand-written inputs, each seen to fail on a bad one
test-fill-checks:
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/test_fill_checks.sh

.PHONY: metal-fill fill check-windows windows-fault check-fill-rules check-bank-fill bank-fill-fault fill-timing density \
        fill-checks density-windows test-fill-checks

# Pictures of each level's final GDS for the documents, drawn by scripts/layout_picture.py
pictures: final-quad final-top
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_picture.py $(QUAD)/final.gds rosario_quad doc/images/rosario_quad$(LEVEL_SUFFIX)_final.png 1000
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP)/final.gds rosario_bie doc/images/rosario_bie$(LEVEL_SUFFIX)_final.png 1200

# Continuous integration
# The sign-off checks of the sources take most of the time, so each level's runs beside the layout steps, with a log
# for each lane.
CI_LANES := design-checks-quad design-checks-top ci-layout
CI_STEPS := synth-quad synth-top place-quad final-quad views-quad place-top final-top early check-floorplan \
            check-clocks check-flow check-routed parasitics check-margins equiv-quad equiv-top scan-sim bist-gates \
            bist-gates-faults xreset-rtl xreset-netlist test-check-ir test-check-workload-power test-fill-checks hold-bench hold-fault probe-fault flat-timing

ci:
	@mkdir -p $(BUILD)/ci; start=$$(date +%s); \
	for lane in $(CI_LANES); do \
	  echo "ci: $$lane started, log in $(BUILD)/ci/$$lane.log"; \
	  ( $(MAKE) --no-print-directory $$lane > $(BUILD)/ci/$$lane.log 2>&1; code=$$?; echo $$code > $(BUILD)/ci/$$lane.rc; \
	    echo "ci: $$lane ended with exit $$code after $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait; \
	failed=""; \
	for lane in $(CI_LANES); do \
	  test "$$(cat $(BUILD)/ci/$$lane.rc 2>/dev/null)" = 0 || { failed="$$failed $$lane"; tail -n 30 $(BUILD)/ci/$$lane.log; }; \
	done; \
	grep -h -e '^ci: ' -e '^SIGNOFF ' $(BUILD)/ci/*.log; \
	test -z "$$failed" || { echo "ci: failed:$$failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: $(words $(CI_LANES)) lanes and $(words $(CI_STEPS)) layout steps passed in $$(( $$(date +%s) - start )) s"

ci-layout:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	  echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

# Full sign-off, partition first, then the project's own checks
# Every step runs even after a failure, and the target fails at the end if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs.
SIGNOFF_CHECKS := check-floorplan check-clocks check-flow check-routed check-margins equiv-quad equiv-top scan-sim bist-gates \
                  bist-gates-faults xreset-rtl hold-bench hold-fault probe-fault \
                  xreset-netlist flat-timing power-runs check-ir check-workload-power integration-figures test-fill-checks \
                  handoff

signoff: final-quad final-top views-top
	@failed=""; mkdir -p $(FILL); \
	echo "signoff: fill-checks beside the levels, log in $(FILL)/checks.log"; \
	( $(MAKE) --no-print-directory fill parasitics FILL_PARALLEL=1 > $(FILL)/checks.log 2>&1 \
	    && $(MAKE) --no-print-directory -j 3 fill-checks >> $(FILL)/checks.log 2>&1; echo $$? > $(FILL)/checks.rc ) & \
	fill_lane=$$!; \
	for level in rosario_quad rosario_bie; do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run $(call level_config,$${level}) -j $(SIGNOFF_CORES) -D build=$(BUILD) $(if $(GRADE),--out $(call level_out,$${level})) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	wait $$fill_lane; \
	grep -e '^fill_table' -e '^density_report' -e '^check_bank_fill' -e '^bank-fill-fault' -e '^check_windows: [0-9e]' \
	  -e '^windows-fault' -e '^fill_rules' -e 'largest setup loss' -e 'largest hold loss' $(FILL)/checks.log; \
	test "$$(cat $(FILL)/checks.rc)" = 0 || { failed="$$failed fill-checks"; tail -n 20 $(FILL)/checks.log; }; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

clean:
	rm -rf $(BUILD)/rosario_quad $(BUILD)/rosario_bie $(BUILD)/signoff

FORCE:
