# Physical flow stages

PNR ?= $(error PNR, the place-and-route command, is set in tools/tools.mk)
BUILD ?= build

QUAD := $(BUILD)/rosario_quad
TOP := $(BUILD)/rosario_bie
QUAD_NETLIST ?= $(QUAD)/synth/rosario_quad.v
TOP_NETLIST ?= $(TOP)/synth/rosario_bie.v
# The extraction for hand-off and flat timing reads the final databases, so it is left out of the stages' inputs.
FLOW_COMMON := $(sort $(filter-out flow/common/parasitics.tcl,$(wildcard flow/common/*.tcl))) /opt/signoff/sdc.tcl $(PART_FILE)
GDS_MERGE_SCRIPT := flow/common/merge_gds.py
QUAD_VIEWS := $(QUAD)/views/rosario_quad.lef $(foreach corner,slow typ fast,$(QUAD)/views/rosario_quad_$(corner).lib)

# Merge a level's DEF with the cells' and banks' GDS
# Arguments: level, folder, then the LEF and GDS of a hardened block if there is one.
merge_gds = klayout -zz -r $(GDS_MERGE_SCRIPT) -rd top=$(1) -rd def_file=$(2)/final.def -rd out=$(2)/final.gds \
  -rd block_lef=$(3) -rd block_gds=$(4) > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }

# Run a stage when the sha256 of its inputs differs from its stamp
# Arguments: stamp, inputs, output, stage name, log, command.
define flow_stage
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if test -s $(3) && test "$$sum" = "$$(cat $(1) 2>/dev/null)"; then \
	  echo "$(4): inputs unchanged"; \
	else \
	  echo "$(4): running, log in $(5)"; \
	  start=$$(date +%s); \
	  ( $(6) ) > $(5) 2>&1 || { tail -20 $(5); echo "$(4): failed"; exit 1; }; \
	  grep '^figure' $(5) || true; \
	  echo "$(4): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(1); \
	fi
endef

# The ECO runs again on its own database while the extracted wires show slew, setup or hold misses, at most three rounds
eco_rounds = BUILD_DIR=$(BUILD) $(PNR) flow/$(1)/eco.tcl && for round in 2 3; do \
	  test "$$(cat $(2)/eco_misses.txt)" = 0 && break; \
	  echo "eco: round $$round"; \
	  BUILD_DIR=$(BUILD) ECO_INPUT=eco $(PNR) flow/$(1)/eco.tcl || exit 1; \
	done

# Partition
floorplan-quad: synth-quad $(QUAD)/floorplan.stamp
place-quad: floorplan-quad $(QUAD)/place.stamp
cts-quad: place-quad $(QUAD)/cts.stamp
route-quad: cts-quad $(QUAD)/route.stamp
eco-quad: route-quad $(QUAD)/eco.stamp
final-quad: eco-quad $(QUAD)/final.stamp
views-quad: final-quad $(QUAD)/views.stamp

$(QUAD)/floorplan.stamp: FORCE
	$(call flow_stage,$@,$(QUAD_NETLIST) constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/floorplan.tcl,$(QUAD)/floorplan.odb,floorplan-quad,$(QUAD)/floorplan.log,BUILD_DIR=$(BUILD) NETLIST=$(QUAD_NETLIST) $(PNR) flow/quad/floorplan.tcl)

$(QUAD)/place.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/floorplan.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/place.tcl,$(QUAD)/place.odb,place-quad,$(QUAD)/place.log,BUILD_DIR=$(BUILD) $(PNR) flow/quad/place.tcl)

$(QUAD)/cts.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/place.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/cts.tcl,$(QUAD)/cts.odb,cts-quad,$(QUAD)/cts.log,BUILD_DIR=$(BUILD) $(PNR) flow/quad/cts.tcl)

$(QUAD)/route.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/cts.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/route.tcl,$(QUAD)/route.odb,route-quad,$(QUAD)/route.log,BUILD_DIR=$(BUILD) $(PNR) flow/quad/route.tcl)

$(QUAD)/eco.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/route.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/eco.tcl,$(QUAD)/eco.odb,eco-quad,$(QUAD)/eco.log,$(call eco_rounds,quad,$(QUAD)))

$(QUAD)/final.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/eco.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/final.tcl $(GDS_MERGE_SCRIPT),$(QUAD)/final.gds,final-quad,$(QUAD)/final.log,BUILD_DIR=$(BUILD) $(PNR) flow/quad/final.tcl && $(call merge_gds,rosario_quad,$(QUAD)))

# Write each corner's timing view and each mode's plain SDC in a session of its own
$(QUAD)/views.stamp: FORCE
	$(call flow_stage,$@,$(QUAD)/final.odb constraints/rosario_quad.sdc $(FLOW_COMMON) flow/quad/views.tcl,$(QUAD)/views/rosario_quad.lef,views-quad,$(QUAD)/views.log,for corner in slow typ fast; do BUILD_DIR=$(BUILD) CORNER=$$corner $(PNR) flow/quad/views.tcl || exit 1; done; for mode in func shift capture bist; do BUILD_DIR=$(BUILD) MODE=$$mode $(PNR) flow/quad/views.tcl || exit 1; done)

# Top
floorplan-top: synth-top views-quad $(TOP)/floorplan.stamp
place-top: floorplan-top $(TOP)/place.stamp
cts-top: place-top $(TOP)/cts.stamp
route-top: cts-top $(TOP)/route.stamp
eco-top: route-top $(TOP)/eco.stamp
final-top: eco-top $(TOP)/final.stamp

$(TOP)/floorplan.stamp: FORCE
	$(call flow_stage,$@,$(TOP_NETLIST) $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/floorplan.tcl,$(TOP)/floorplan.odb,floorplan-top,$(TOP)/floorplan.log,BUILD_DIR=$(BUILD) NETLIST=$(TOP_NETLIST) $(PNR) flow/top/floorplan.tcl)

$(TOP)/place.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/floorplan.odb $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/place.tcl,$(TOP)/place.odb,place-top,$(TOP)/place.log,BUILD_DIR=$(BUILD) $(PNR) flow/top/place.tcl)

$(TOP)/cts.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/place.odb $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/cts.tcl,$(TOP)/cts.odb,cts-top,$(TOP)/cts.log,BUILD_DIR=$(BUILD) $(PNR) flow/top/cts.tcl)

$(TOP)/route.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/cts.odb $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/route.tcl,$(TOP)/route.odb,route-top,$(TOP)/route.log,BUILD_DIR=$(BUILD) $(PNR) flow/top/route.tcl)

$(TOP)/eco.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/route.odb $(QUAD_VIEWS) constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/eco.tcl,$(TOP)/eco.odb,eco-top,$(TOP)/eco.log,$(call eco_rounds,top,$(TOP)))

$(TOP)/final.stamp: FORCE
	$(call flow_stage,$@,$(TOP)/eco.odb $(QUAD_VIEWS) $(QUAD)/final.gds constraints/rosario_bie.sdc $(FLOW_COMMON) flow/top/final.tcl $(GDS_MERGE_SCRIPT),$(TOP)/final.gds,final-top,$(TOP)/final.log,BUILD_DIR=$(BUILD) $(PNR) flow/top/final.tcl && $(call merge_gds,rosario_bie,$(TOP),$(QUAD)/views/rosario_quad.lef,$(QUAD)/final.gds))

# Clock insertion delay and skew after the tree
check-clocks: cts-quad cts-top
	@for level in rosario_quad rosario_bie; do \
	  echo "check-clocks: $$level"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD) $(PNR) scripts/check_clocks.tcl || exit 1; \
	done

# Layout picture of the placed top
picture-top: place-top
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) openroad -exit -no_init -no_splash -threads 4 flow/common/picture.tcl

.PHONY: floorplan-quad place-quad cts-quad route-quad eco-quad final-quad views-quad floorplan-top place-top cts-top \
  route-top eco-top final-top check-clocks picture-top
