# Synthesis, floorplan, grid and placement of both levels

BUILD ?= build
THREADS ?= 4
# CHIEN_WIDTH takes the RTL's default unless a variant names it here
CHIEN_WIDTH ?=
FLOW_DIR := flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DIGEST := $(FLOW_DIR)/lib/digest.sh
# Python with the klayout module, for the layout pictures
PYTHON_EXE ?= python3

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/usrx_part.json)
TOP_RTL := $(call design_files,designs/usrx_top.json)

PART_DIR := $(BUILD)/usrx_part
TOP_DIR := $(BUILD)/usrx_top
PART_VIEWS := $(PART_DIR)/views
PART_SRAM_LIB := $(SRAM_KIT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_SRAM_LIB := $(SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

export FLOW_HOME PDK_ROOT FLOW_DIR THREADS PART_DIR PART_VIEWS TOP_DIR

.PHONY: FORCE part-synth part-floorplan part-pdn part-place part-views part-congestion \
  part-picture part-final-picture top-final-picture part-cts part-route part-eco part-final top-cts top-route top-eco top-final top-synth signoff handoff part-final-views top-floorplan top-pdn top-place top-congestion top-picture ci-place check-floorplan
FORCE:

# synthesis; a stage reruns when the digest of its inputs changes
$(PART_DIR)/synth.digest: FORCE
	@STAGE_SETTINGS="CHIEN_WIDTH=$(CHIEN_WIDTH)" $(DIGEST) $@ $(PART_RTL) $(FLOW_DIR)/lib/synth.tcl

$(PART_DIR)/synth.v: $(PART_DIR)/synth.digest
	BLOCK=usrx_part BLOCK_DIR=$(PART_DIR) RTL="$(PART_RTL)" BLACKBOX="" PARAMS="$(if $(CHIEN_WIDTH),CHIEN_WIDTH $(CHIEN_WIDTH))" \
	  LIB_SLOW=$(LIB_SLOW) MACRO_LIBS_SLOW="$(PART_SRAM_LIB)" \
	  yosys -q -l $(PART_DIR)/synth.log -c $(FLOW_DIR)/lib/synth.tcl

$(TOP_DIR)/synth.digest: FORCE
	@STAGE_SETTINGS="" $(DIGEST) $@ $(TOP_RTL) $(FLOW_DIR)/lib/synth.tcl

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.digest
	BLOCK=usrx_top BLOCK_DIR=$(TOP_DIR) RTL="$(TOP_RTL)" BLACKBOX="usrx_part" PARAMS="" \
	  LIB_SLOW=$(LIB_SLOW) MACRO_LIBS_SLOW="$(TOP_SRAM_LIB) $(PART_SRAM_LIB)" \
	  yosys -q -l $(TOP_DIR)/synth.log -c $(FLOW_DIR)/lib/synth.tcl

# OpenROAD stages: block, stage, inputs, shared scripts that the stage
# sources, corners (slow unless named), settings in the stage's environment
define openroad_stage
$(BUILD)/$(1)/$(2).digest: $(3) FORCE
	@STAGE_SETTINGS="$(or $(5),slow)" $$(DIGEST) $$@ $(3) $$(FLOW_DIR)/lib/$(2).tcl \
	  $$(addprefix $$(FLOW_DIR)/lib/,$(4)) \
	  $$(wildcard $$(FLOW_DIR)/$(1)/setup.tcl $$(FLOW_DIR)/$(1)/$(2).tcl $$(FLOW_DIR)/$(1)/channels.tcl) \
	  $$(FLOW_DIR)/sdc/$(1).sdc

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).digest
	BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) CORNERS="$(or $(5),slow)" $(6) \
	  openroad -no_init -exit -log $(BUILD)/$(1)/$(2).log $$(FLOW_DIR)/lib/$(2).tcl
endef
FLOORPLAN_LIB := strip.tcl tech.tcl pins.tcl scan.tcl timing.tcl netlist.tcl
PDN_LIB := strip.tcl tech.tcl
PLACE_LIB := strip.tcl tech.tcl scan.tcl timing.tcl checks.tcl
CTS_LIB := strip.tcl tech.tcl timing.tcl checks.tcl clock.tcl
ROUTE_LIB := strip.tcl tech.tcl timing.tcl checks.tcl
ECO_LIB := strip.tcl tech.tcl timing.tcl checks.tcl extract.tcl eco_clock.tcl
FINAL_LIB := strip.tcl tech.tcl timing.tcl checks.tcl clock.tcl
# hold is repaired at the fast corner while setup keeps the slow one
REPAIR_CORNERS := slow fast
# The top's cell area is measured without the partition views, because the
# partition's floorplan derives the strip's outline from both netlists.
TOP_CELLS := $(TOP_DIR)/cell_area.txt
$(TOP_CELLS): $(TOP_DIR)/synth.v $(addprefix $(FLOW_DIR)/lib/,cell_area.tcl netlist.tcl tech.tcl scan.tcl) \
  $(FLOW_DIR)/usrx_top/setup.tcl
	BLOCK=usrx_top BLOCK_DIR=$(TOP_DIR) CORNERS=slow \
	  openroad -no_init -exit -log $(TOP_DIR)/cell_area.log $(FLOW_DIR)/lib/cell_area.tcl

PART_OUTLINE := $(PART_DIR)/outline.tcl
$(PART_OUTLINE): $(PART_DIR)/floorplan.odb ;

PART_FINAL_VIEWS := $(PART_DIR)/final_views
PART_FINAL_VIEW_FILES := $(PART_FINAL_VIEWS)/usrx_part.lef \
  $(foreach corner,slow typ fast,$(PART_FINAL_VIEWS)/usrx_part_$(corner).lib)
PART_VIEW_FILES := $(PART_VIEWS)/usrx_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/usrx_part_$(corner).lib)
$(eval $(call openroad_stage,usrx_part,floorplan,$(PART_DIR)/synth.v $(TOP_CELLS),$(FLOORPLAN_LIB)))
$(eval $(call openroad_stage,usrx_part,pdn,$(PART_DIR)/floorplan.odb,$(PDN_LIB)))
$(eval $(call openroad_stage,usrx_part,place,$(PART_DIR)/pdn.odb,$(PLACE_LIB)))
$(eval $(call openroad_stage,usrx_part,cts,$(PART_DIR)/place.odb,$(CTS_LIB),$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,usrx_part,route,$(PART_DIR)/cts.odb,$(ROUTE_LIB),$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,usrx_part,eco,$(PART_DIR)/route.odb,$(ECO_LIB),$(REPAIR_CORNERS),ECO_EDITS=$(FLOW_DIR)/usrx_part/eco.tcl))
$(eval $(call openroad_stage,usrx_part,final,$(PART_DIR)/eco.odb,$(FINAL_LIB)))
$(eval $(call openroad_stage,usrx_top,floorplan,$(TOP_DIR)/synth.v $(PART_VIEW_FILES) $(PART_OUTLINE),$(FLOORPLAN_LIB)))
$(eval $(call openroad_stage,usrx_top,pdn,$(TOP_DIR)/floorplan.odb,$(PDN_LIB)))
$(eval $(call openroad_stage,usrx_top,place,$(TOP_DIR)/pdn.odb,$(PLACE_LIB)))
# From the tree stage on, the top times the partitions on the views of the
# routed partition and balances its tree against the routed partition's
# insertion. Views from the partition's tree stage gave a clock-to-output
# 0.25 ns later at the fast corner than the routed partition's, and hid
# hold misses on partition outputs that sign-off found (run AE2).
TOP_LATE_INPUTS := $(PART_FINAL_VIEW_FILES) $(PART_DIR)/final_arrivals.txt
TOP_LATE_SETTINGS := PART_VIEWS=$(PART_FINAL_VIEWS) PART_ARRIVALS=$(PART_DIR)/final_arrivals.txt
$(eval $(call openroad_stage,usrx_top,cts,$(TOP_DIR)/place.odb $(TOP_LATE_INPUTS),$(CTS_LIB),$(REPAIR_CORNERS),$(TOP_LATE_SETTINGS)))
$(eval $(call openroad_stage,usrx_top,route,$(TOP_DIR)/cts.odb $(TOP_LATE_INPUTS),$(ROUTE_LIB),$(REPAIR_CORNERS),$(TOP_LATE_SETTINGS)))
$(eval $(call openroad_stage,usrx_top,eco,$(TOP_DIR)/route.odb $(TOP_LATE_INPUTS),$(ECO_LIB),$(REPAIR_CORNERS),$(TOP_LATE_SETTINGS)))
# Later ECO rounds on the top, each on the routed database of the round
# before: eco_round target, source, the round's edits in flow/usrx_top
# (none if empty), its ECO_SETTINGS, its rounds of antenna repair on the
# detailed routes (the level's setting if empty), and further scripts in
# flow/usrx_top that its edits read.
define eco_round
$(TOP_DIR)/$(1).digest: $(TOP_DIR)/$(2).odb $(TOP_LATE_INPUTS) FORCE
	@STAGE_SETTINGS="slow fast $(1) edits $(3) settings $(4) antennas $(5)" $$(DIGEST) $$@ $(TOP_DIR)/$(2).odb \
	  $(TOP_LATE_INPUTS) $$(FLOW_DIR)/lib/eco.tcl $$(addprefix $$(FLOW_DIR)/lib/,$(ECO_LIB)) \
	  $$(FLOW_DIR)/usrx_top/setup.tcl $$(FLOW_DIR)/usrx_top/channels.tcl \
	  $(if $(3),$$(FLOW_DIR)/usrx_top/$(3) $$(FLOW_DIR)/usrx_top/eco_procs.tcl) $$(FLOW_DIR)/sdc/usrx_top.sdc \
	  $(addprefix $$(FLOW_DIR)/usrx_top/,$(6))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).digest
	BLOCK=usrx_top BLOCK_DIR=$(TOP_DIR) CORNERS="$(REPAIR_CORNERS)" $(TOP_LATE_SETTINGS) ECO_SOURCE=$(2) ECO_TARGET=$(1) \
	  $(if $(3),ECO_EDITS=$$(FLOW_DIR)/usrx_top/$(3)) $(if $(4),ECO_SETTINGS="$(4)") $(if $(5),ECO_ANTENNAS=$(5)) \
	  openroad -no_init -exit -log $(TOP_DIR)/$(1).log $$(FLOW_DIR)/lib/eco.tcl
endef
ECO_NO_REPAIRS := eco_design 0 eco_setup 0 eco_hold_repair 0
# Round 2: the first round's own detailed route moved hold and setup by up
# to 0.25 ns, and sign-off of run AE3 found one hold and seven setup
# endpoints short.
$(eval $(call eco_round,eco2,eco,,,))
# Round 3: the top's own edits (eco_edits.tcl: the partitions' scan
# outputs laid along the edge gaps, the test controls' nets repaired, the
# limits mended on the extraction) and up to three rounds of antenna repair.
$(eval $(call eco_round,eco3,eco2,eco_edits.tcl,,3))
# Round 4: the slow stages that round 3's antenna reroutes left on failing
# setup paths (eco_slow_stages.tcl).
$(eval $(call eco_round,eco4,eco3,eco_slow_stages.tcl,,3))
# Round 5: routes what the earlier rounds' edits left without wires and
# repairs antennas again; no timing or limit repair.
$(eval $(call eco_round,eco5,eco4,,$(ECO_NO_REPAIRS),3))
# Round 6: the slew and antenna pins left on round 5's newly routed nets
# (eco_limits.tcl); no timing repair.
$(eval $(call eco_round,eco6,eco5,eco_limits.tcl,$(ECO_NO_REPAIRS),3))
# Round 7: a buffer or a diode beside every partition input that another
# partition drives across a channel (eco_channel_nets.tcl); no timing or
# limit repair.
$(eval $(call eco_round,eco7,eco6,eco_channel_nets.tcl,$(ECO_NO_REPAIRS),3))
# Round 8: the clock trunks' delay chains out, and every second trunk
# buffer of the stop gates' and core_clk's trunks (eco_clock_trunks.tcl);
# no timing or limit repair.
$(eval $(call eco_round,eco8,eco7,eco_clock_trunks.tcl,$(ECO_NO_REPAIRS),3,eco_clock_procs.tcl))
# Round 9: a buffer at the foot of each stop gate's branch
# (eco_clock_branches.tcl); no timing or limit repair.
$(eval $(call eco_round,eco9,eco8,eco_clock_branches.tcl,$(ECO_NO_REPAIRS),3,eco_clock_procs.tcl))
# Round 10: the top's clock groups and the partitions levelled on round 9's
# extraction (eco_clock_levels.tcl); no timing or limit repair.
$(eval $(call eco_round,eco10,eco9,eco_clock_levels.tcl,$(ECO_NO_REPAIRS),3,eco_clock_procs.tcl))
# Round 11: hold, setup and limits repaired on round 10's extraction, since
# the levelled trees move every group of registers against the others. A
# trial of the clock rounds repaired setup with the level's 0.1 ns margin
# and its final stage read -0.057 ns at 6 endpoints after the round's own
# detailed route, so this round keeps 0.25 ns. Its edits route again the
# signal nets of round 10's router violations, with no Metal4 over the
# banks (eco_router_nets.tcl).
$(eval $(call eco_round,eco11,eco10,eco_router_nets.tcl,eco_setup_margin 0.25,3))
# Round 12: round 11's detailed route left core_clk setup at -0.040 ns at
# two endpoints on the final stage's extraction, behind an sg13g2_nand4_1
# that drove 0.064 pF at 1.17 ns of slew; round 4's edits
# (eco_slow_stages.tcl) mend such stages on the failing paths, here with
# lower bounds. No timing or limit repair.
$(eval $(call eco_round,eco12,eco11,eco_slow_stages.tcl,$(ECO_NO_REPAIRS) eco_slow_slew 0.6 eco_slow_load 0.04,3))

# Round 13: round 10 puts the banks' clock pins below the free registers'
# delay chain, which it lengthens too, so the banks come about 0.9 ns past
# the level and their read paths miss setup (run AK: -0.786 ns at
# u_bbuf.g_bank[3].u_port.rd_data[44] on round 11's wires). The edits take
# delay buffers out of each bank's own chain until its read paths have
# 0.15 ns (eco_bank_clocks.tcl); limits, setup and hold are then repaired
# on the round's extraction with the level's settings, as in round 2.
$(eval $(call eco_round,eco13,eco12,eco_bank_clocks.tcl,,3,eco_clock_procs.tcl))

# Round 14: round 13's detailed route left core_clk setup at -0.267 ns at
# 13 endpoints on the final stage's extraction, behind an sg13g2_nand4_1
# at 1.34 ns of slew and an sg13g2_buf_1 at 0.74 ns on the streamer's
# output registers, and pclk3 at -0.046 ns at scan_out[13], which round
# 13's repair had brought to +0.100 ns before its route. Round 12's edits
# (eco_slow_stages.tcl) with its bounds, then setup repair with 0.2 ns of
# margin and hold repair.
$(eval $(call eco_round,eco14,eco13,eco_slow_stages.tcl,eco_setup_margin 0.2 eco_slow_slew 0.6 eco_slow_load 0.04,3))

# Round 15: round 14's final stage read pclk3 at -0.046 ns at scan_out[13]
# in functional mode, which the rounds, with both corners loaded, read at
# +0.1 ns; the port's own buffer is taken out (eco_port_buffers.tcl). No
# timing or limit repair.
$(eval $(call eco_round,eco15,eco14,eco_port_buffers.tcl,$(ECO_NO_REPAIRS),3))

$(eval $(call openroad_stage,usrx_top,final,$(TOP_DIR)/eco15.odb $(TOP_LATE_INPUTS),$(FINAL_LIB),,$(TOP_LATE_SETTINGS) FINAL_SOURCE=eco15))
$(PART_DIR)/final_arrivals.txt: $(PART_DIR)/final.odb ;

# GDS of each level, the cells' and macros' layouts merged in
PART_LEFS := $(SRAM_KIT)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PART_LAYOUTS := $(SRAM_KIT)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
TOP_LEFS := $(SRAM_KIT)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PART_VIEWS)/usrx_part.lef
TOP_LAYOUTS := $(SRAM_KIT)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(PART_DIR)/final.gds
$(PART_DIR)/final.gds: $(PART_DIR)/final.odb $(FLOW_DIR)/lib/gds.sh
	$(FLOW_DIR)/lib/gds.sh usrx_part $(PART_DIR) "$(PART_LEFS)" "$(PART_LAYOUTS)" > $(PART_DIR)/gds.log 2>&1
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_DIR)/final.gds $(FLOW_DIR)/lib/gds.sh
	$(FLOW_DIR)/lib/gds.sh usrx_top $(TOP_DIR) "$(TOP_LEFS)" "$(TOP_LAYOUTS)" > $(TOP_DIR)/gds.log 2>&1

# partition views for the top, one session per corner
$(PART_VIEWS)/views.digest: $(PART_DIR)/cts.odb FORCE
	@STAGE_SETTINGS="" $(DIGEST) $@ $(PART_DIR)/cts.odb $(addprefix $(FLOW_DIR)/lib/,abstract.tcl strip.tcl tech.tcl timing.tcl) \
	  $(FLOW_DIR)/usrx_part/setup.tcl $(FLOW_DIR)/sdc/usrx_part.sdc

$(PART_VIEWS)/usrx_part.lef: $(PART_VIEWS)/views.digest
	for corner in slow typ fast; do \
	  BLOCK=usrx_part BLOCK_DIR=$(PART_DIR) CORNERS=$$corner \
	    openroad -no_init -exit -log $(PART_VIEWS)/$$corner.log $(FLOW_DIR)/lib/abstract.tcl || exit 1; \
	done

$(PART_VIEWS)/usrx_part_%.lib: $(PART_VIEWS)/usrx_part.lef ;

# views of the routed partition on its extracted parasitics, for the top's
# stages from its tree on, its sign-off and the hand-off
$(PART_FINAL_VIEWS)/views.digest: $(PART_DIR)/final.odb FORCE
	@STAGE_SETTINGS="final" $(DIGEST) $@ $(PART_DIR)/final.odb $(PART_DIR)/final.spef \
	  $(addprefix $(FLOW_DIR)/lib/,abstract.tcl strip.tcl tech.tcl timing.tcl) \
	  $(FLOW_DIR)/usrx_part/setup.tcl $(FLOW_DIR)/sdc/usrx_part.sdc

$(PART_FINAL_VIEWS)/usrx_part.lef: $(PART_FINAL_VIEWS)/views.digest
	for corner in slow typ fast; do \
	  BLOCK=usrx_part BLOCK_DIR=$(PART_DIR) CORNERS=$$corner VIEW_SOURCE=final \
	    openroad -no_init -exit -log $(PART_FINAL_VIEWS)/$$corner.log $(FLOW_DIR)/lib/abstract.tcl || exit 1; \
	done

$(PART_FINAL_VIEWS)/usrx_part_%.lib: $(PART_FINAL_VIEWS)/usrx_part.lef ;

# global-route congestion of a placed level, without detailed routing
$(BUILD)/%/congestion.rpt: $(BUILD)/%/place.odb $(FLOW_DIR)/lib/congestion.tcl
	BLOCK=$* BLOCK_DIR=$(BUILD)/$* CORNERS=slow \
	  openroad -no_init -exit -log $(BUILD)/$*/congestion.log $(FLOW_DIR)/lib/congestion.tcl
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/$*/congestion.log > $@

# layout picture of a placed level, drawn at twice the width and averaged
# The top is drawn 2,800 pixels wide, since the viewer leaves out cells
# whose rows are under a pixel high (at 2,400 the 9.48 mm strip lost them).
$(BUILD)/%/place.png: $(BUILD)/%/place.odb $(FLOW_DIR)/lib/picture.tcl $(FLOW_DIR)/lib/picture.py
	BLOCK=$* BLOCK_DIR=$(BUILD)/$* CORNERS=slow PICTURE_WIDTH=$(if $(filter usrx_top,$*),2800,1400) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg \
	  openroad -no_init -exit -log $(BUILD)/$*/picture.log $(FLOW_DIR)/lib/picture.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/lib/picture.py $(BUILD)/$*/place_full.png $@ 2

# layout picture of a routed level, with its wires
$(BUILD)/%/final.png: $(BUILD)/%/final.odb $(FLOW_DIR)/lib/picture.tcl $(FLOW_DIR)/lib/picture.py
	BLOCK=$* BLOCK_DIR=$(BUILD)/$* CORNERS=slow PICTURE_STAGE=final PICTURE_WIDTH=$(if $(filter usrx_top,$*),2800,1400) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg \
	  openroad -no_init -exit -log $(BUILD)/$*/picture_final.log $(FLOW_DIR)/lib/picture.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/lib/picture.py $(BUILD)/$*/final_full.png $@ 2

part-synth: $(PART_DIR)/synth.v
part-floorplan: $(PART_DIR)/floorplan.odb
part-pdn: $(PART_DIR)/pdn.odb
part-place: $(PART_DIR)/place.odb
part-views: $(PART_VIEWS)/usrx_part.lef
part-final-views: $(PART_FINAL_VIEWS)/usrx_part.lef
part-cts: $(PART_DIR)/cts.odb
part-route: $(PART_DIR)/route.odb
part-eco: $(PART_DIR)/eco.odb
part-final: $(PART_DIR)/final.gds
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco15.odb
top-final: $(TOP_DIR)/final.gds
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
part-congestion: $(PART_DIR)/congestion.rpt
top-congestion: $(TOP_DIR)/congestion.rpt
part-picture: $(PART_DIR)/place.png
part-final-picture: $(PART_DIR)/final.png
top-final-picture: $(TOP_DIR)/final.png
top-picture: $(TOP_DIR)/place.png

# CI: the partition through global placement, then its floorplan and scan targets
ci-place: part-place check-floorplan

check-floorplan: $(PART_DIR)/place.odb
	BLOCK=usrx_part BLOCK_DIR=$(PART_DIR) CORNERS=slow \
	  openroad -no_init -exit -log $(PART_DIR)/check_floorplan.log $(FLOW_DIR)/check_floorplan.tcl

# views of both levels for chip integration, in $(HANDOFF) with a readme
# that lists them: GDS, abstracts, timing models and parasitics per corner,
# netlists, and constraints per mode and corner
TOP_VIEWS := $(TOP_DIR)/final_views
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := usrx_top usrx_part
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
$(TOP_VIEWS)/usrx_top.lef: $(TOP_DIR)/final.odb $(PART_FINAL_VIEW_FILES) $(FLOW_DIR)/lib/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in slow typ fast; do \
	  BLOCK=usrx_top BLOCK_DIR=$(TOP_DIR) CORNERS=$$corner VIEW_SOURCE=final PART_VIEWS=$(PART_FINAL_VIEWS) \
	    openroad -no_init -exit -log $(TOP_VIEWS)/$$corner.log $(FLOW_DIR)/lib/abstract.tcl || exit 1; \
	done

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;
$(PART_DIR)/final.spef: $(PART_DIR)/final.odb ;

# each level's extraction at a corner, as sign-off reads it
define handoff_spef
$(HANDOFF)/%_$(1).spef: $(BUILD)/%/final.spef $(FLOW_DIR)/lib/corner_spef.py
	@mkdir -p $(HANDOFF)
	python3 $(FLOW_DIR)/lib/corner_spef.py $$< $(1) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# each level's constraints in a mode at a corner, read on the final layout
# with that corner's parasitics: level, mode, corner, further inputs
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)_$(3).spef $(FLOW_DIR)/sdc/$(1).sdc \
  $(FLOW_DIR)/lib/handoff_sdc.tcl $(FLOW_DIR)/lib/tech.tcl $(FLOW_DIR)/$(1)/setup.tcl $(4)
	@mkdir -p $(HANDOFF_WORK)
	BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) CORNERS=$(3) PART_VIEWS=$(PART_FINAL_VIEWS) HANDOFF_MODE=$(2) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef HANDOFF_SDC=$$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	  openroad -no_init -exit -log $(HANDOFF_WORK)/$(1)_$(2)_$(3).log $(FLOW_DIR)/lib/handoff_sdc.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,usrx_part,$(mode),$(corner),))\
  $(eval $(call handoff_sdc,usrx_top,$(mode),$(corner),$(PART_FINAL_VIEW_FILES)))))

# the exceptions that a flat run of both netlists adds to the top's constraints
$(HANDOFF)/usrx_flat_%.sdc: $(FLOW_DIR)/sdc/usrx_flat_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).v $(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).sdc))) \
  $(foreach mode,$(HANDOFF_MODES),usrx_flat_$(mode).sdc)
HANDOFF_BUILT := $(filter %.spef %.sdc,$(addprefix $(HANDOFF)/,$(HANDOFF_FILES)))

handoff: $(TOP_DIR)/final.gds $(TOP_VIEWS)/usrx_top.lef $(HANDOFF_BUILT) $(FLOW_DIR)/handoff.txt
	mkdir -p $(HANDOFF)
	cp $(TOP_DIR)/final.gds $(HANDOFF)/usrx_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF)/usrx_top.v
	cp $(TOP_VIEWS)/usrx_top.lef $(TOP_VIEWS)/usrx_top_*.lib $(HANDOFF)/
	cp $(PART_DIR)/final.gds $(HANDOFF)/usrx_part.gds
	cp $(PART_DIR)/final.v $(HANDOFF)/usrx_part.v
	cp $(PART_FINAL_VIEW_FILES) $(HANDOFF)/
	cp $(FLOW_DIR)/handoff.txt $(HANDOFF)/README.txt
	cd $(HANDOFF) && printf '\nFiles and their SHA-256 sums\n\n' >> README.txt && \
	  sha256sum $(HANDOFF_FILES) >> README.txt

# Sign-off of both levels, recorded, then the project's own checks on the
# final layouts. Each check is a target of its own that leaves its exit
# status in $(CHECKS), so that under make -j the partition's checks run
# beside the top's stages; signoff fails if any check failed or left no
# status.
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
SIGNOFF_CHECKS := part-signoff top-signoff flat-timing flat-layout cut-spacing \
  antenna-strict part-scan top-scan part-xprop top-xprop
.PHONY: $(addprefix check-,$(SIGNOFF_CHECKS))
# At -j 14 the top's rule decks and router check ran a 47 GB machine out of
# memory (run S), and at -j 2 the kit's extra rules, run flat, outgrew it
# (30 GB beside sign-off's own 15 GB). The top's configuration now leaves
# the extra rules out, as at a release; its main deck ran in tiles at -j 4
# beside two routing sessions (run AC's layout).
TOP_SIGNOFF_JOBS ?= 6
PART_SIGNOFF_JOBS ?= 6
PART_DONE := part-final part-final-views
TOP_DONE := $(PART_DONE) top-final

signoff: $(addprefix check-,$(SIGNOFF_CHECKS)) handoff
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  rc=$$(cat $(CHECKS)/$$check 2>/dev/null || echo "no status"); \
	  echo "$$check: $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status

# both runs write runs/signoff.csv, so the top's waits for the partition's
check-part-signoff: $(PART_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/part-signoff
	signoff run signoff/usrx_part.toml -j $(PART_SIGNOFF_JOBS) --record; echo $$? > $(CHECKS)/part-signoff

check-top-signoff: $(TOP_DONE) | check-part-signoff
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/top-signoff
	signoff run signoff/usrx_top.toml -j $(TOP_SIGNOFF_JOBS) --record; echo $$? > $(CHECKS)/top-signoff

check-flat-timing: check-part-signoff check-top-signoff
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/flat-timing
	tests/flat/timing.py $(SIGNOFF_OUT)/usrx_top $(SIGNOFF_OUT)/usrx_part; echo $$? > $(CHECKS)/flat-timing

check-flat-layout: $(TOP_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/flat-layout
	tests/flat/layout.sh $(TOP_DIR)/final.odb $(PART_DIR)/final.odb; echo $$? > $(CHECKS)/flat-layout

check-cut-spacing: $(TOP_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/cut-spacing
	$(PYTHON_EXE) tests/layout/cut_spacing.py $(PART_DIR)/final.gds $(TOP_DIR)/final.gds; echo $$? > $(CHECKS)/cut-spacing

# the strict antenna reading runs on its small cases first, then on the
# top's GDS with the partitions' layouts in it
check-antenna-strict: $(TOP_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/antenna-strict
	tests/layout/antenna_selftest.sh $(BUILD)/antenna_strict/cases && \
	  tests/layout/antenna_strict.sh $(TOP_DIR)/final.gds usrx_top $(BUILD)/antenna_strict/usrx_top; \
	  echo $$? > $(CHECKS)/antenna-strict

check-part-scan: $(PART_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/part-scan
	tests/scan/run.sh usrx_part $(PART_DIR)/final.odb; echo $$? > $(CHECKS)/part-scan

check-top-scan: $(TOP_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/top-scan
	tests/scan/run.sh usrx_top $(TOP_DIR)/final.odb $(PART_DIR)/final.odb; echo $$? > $(CHECKS)/top-scan

check-part-xprop: $(PART_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/part-xprop
	tests/xprop/run.sh usrx_part $(PART_DIR)/final.odb; echo $$? > $(CHECKS)/part-xprop

check-top-xprop: $(TOP_DONE)
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/top-xprop
	tests/xprop/run.sh usrx_top $(TOP_DIR)/final.odb $(PART_DIR)/final.odb; echo $$? > $(CHECKS)/top-xprop
