include tools/layout.mk

# Runs repeat exactly only at one thread count.
LAYOUT_THREADS := 8
PART := $(BUILD)/vec_part
TOP := $(BUILD)/lampang_vec
FLOW_COMMON := tools/layout_hooks.tcl flow/common/setup.tcl flow/common/cluster.tcl flow/common/scan.tcl flow/common/checks.tcl \
  flow/common/clock_tree.tcl

part_settings = DESIGN=vec_part BUILD_DIR=$(PART) NETLIST=$(PART)/1_synth.v \
  SDC=constraints/vec_part.sdc THREADS=$(LAYOUT_THREADS)

top_settings = DESIGN=lampang_vec BUILD_DIR=$(TOP) NETLIST=$(TOP)/1_synth.v \
  SDC=constraints/lampang_vec.sdc THREADS=$(LAYOUT_THREADS) BLOCKS=vec_part BLOCK_VIEWS=$(BUILD)

.PHONY: floorplan-part place-part cts-part route-part layout-part abstract-part floorplan-check \
  floorplan-check-routed floorplan-check-top picture-part \
  floorplan-top place-top cts-top route-top layout-top picture-top

# A stage redoes when its inputs' content changes: its stamp holds their
# hashes and is rewritten only when they differ.
# $(call stage,DIR,NAME,SETTINGS,SCRIPT,INPUTS,OUTPUTS)
define stage
$(1)/$(2).stamp: $(5) FORCE
	$$(call stamp,$$@,$(5) $(4) $(FLOW_COMMON))

$(6) &: $(1)/$(2).stamp
	$$(call layout,$(3),$(4),$(1)/$(2).log)
endef

stage_outputs = $(1)/$(2).odb $(1)/$(2).def $(1)/$(2).v

$(eval $(call stage,$(PART),2_floorplan,$(part_settings),flow/vec_part/2_floorplan.tcl,\
  $(PART)/1_synth.v constraints/vec_part.sdc flow/vec_part/pins.tcl $(FLOW_COMMON),$(PART)/2_floorplan.odb))
$(eval $(call stage,$(PART),3_place,$(part_settings),flow/vec_part/3_place.tcl,\
  $(PART)/2_floorplan.odb,$(call stage_outputs,$(PART),3_place)))
$(eval $(call stage,$(PART),4_cts,$(part_settings),flow/common/4_cts.tcl,$(PART)/3_place.odb,$(PART)/4_cts.odb))
$(eval $(call stage,$(PART),5_1_global_route,$(part_settings),flow/common/5_1_global_route.tcl,\
  $(PART)/4_cts.odb,$(PART)/5_1_global_route.odb))
$(eval $(call stage,$(PART),5_2_detail_route,$(part_settings),flow/common/5_2_detail_route.tcl,\
  $(PART)/5_1_global_route.odb,$(PART)/5_2_detail_route.odb))
$(eval $(call stage,$(PART),5_3_eco,$(part_settings),flow/common/5_3_eco.tcl,$(PART)/5_2_detail_route.odb,$(PART)/5_3_eco.odb))
$(eval $(call stage,$(PART),6_final,$(part_settings),flow/common/6_final.tcl,\
  $(PART)/5_3_eco.odb,$(call stage_outputs,$(PART),6_final)))

# the GDS merge; the banks have no layout and stay black boxes
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/6_gds.stamp: $(PART)/6_final.def FORCE
	$(call stamp,$@,$(PART)/6_final.def scripts/def_to_gds.py)

$(PART)/6_final.gds: $(PART)/6_gds.stamp
	klayout -zz -r scripts/def_to_gds.py -rd design=$(PART)/6_final.def -rd stream=$@ -rd lefs="$(KIT_LEFS)" \
	  -rd cells="$(KIT_GDS)" -rd empty="fakeregfile_.*" > $(PART)/6_gds.log 2>&1 || { tail -20 $(PART)/6_gds.log; exit 1; }

# The partition's abstract: a LEF and a timing view a corner, each corner
# in a session of its own.
PART_ABSTRACT_STAGE ?= 6_final
PART_VIEWS := $(PART)/vec_part.lef $(PART)/vec_part_SS.lib $(PART)/vec_part_TT.lib $(PART)/vec_part_FF.lib \
  $(PART)/vec_part_budget.tcl

$(PART)/7_abstract.stamp: $(PART)/$(PART_ABSTRACT_STAGE).odb FORCE
	$(call stamp,$@,$(PART)/$(PART_ABSTRACT_STAGE).odb flow/vec_part/7_abstract.tcl flow/vec_part/budgets.tcl)

$(PART_VIEWS) &: $(PART)/7_abstract.stamp
	$(call layout,$(part_settings) ABSTRACT_SOURCE=$(PART_ABSTRACT_STAGE) CORNER=slow,flow/vec_part/7_abstract.tcl,$(PART)/7_abstract_slow.log)
	$(call layout,$(part_settings) ABSTRACT_SOURCE=$(PART_ABSTRACT_STAGE) CORNER=typical,flow/vec_part/7_abstract.tcl,$(PART)/7_abstract_typical.log)
	$(call layout,$(part_settings) ABSTRACT_SOURCE=$(PART_ABSTRACT_STAGE) CORNER=fast,flow/vec_part/7_abstract.tcl,$(PART)/7_abstract_fast.log)

# top
$(eval $(call stage,$(TOP),2_floorplan,$(top_settings),flow/lampang_vec/2_floorplan.tcl,\
  $(TOP)/1_synth.v constraints/lampang_vec.sdc $(PART_VIEWS) $(FLOW_COMMON),$(TOP)/2_floorplan.odb))
$(eval $(call stage,$(TOP),3_place,$(top_settings),flow/lampang_vec/3_place.tcl,\
  $(TOP)/2_floorplan.odb,$(call stage_outputs,$(TOP),3_place)))
$(eval $(call stage,$(TOP),4_cts,$(top_settings),flow/common/4_cts.tcl,$(TOP)/3_place.odb,$(TOP)/4_cts.odb))
$(eval $(call stage,$(TOP),5_1_global_route,$(top_settings),flow/common/5_1_global_route.tcl,\
  $(TOP)/4_cts.odb,$(TOP)/5_1_global_route.odb))
$(eval $(call stage,$(TOP),5_2_detail_route,$(top_settings),flow/common/5_2_detail_route.tcl,\
  $(TOP)/5_1_global_route.odb,$(TOP)/5_2_detail_route.odb))
$(eval $(call stage,$(TOP),5_3_eco,$(top_settings),flow/common/5_3_eco.tcl,$(TOP)/5_2_detail_route.odb,$(TOP)/5_3_eco.odb))
$(eval $(call stage,$(TOP),6_final,$(top_settings),flow/common/6_final.tcl,\
  $(TOP)/5_3_eco.odb,$(call stage_outputs,$(TOP),6_final)))

# the partitions' own GDS goes in whole
$(TOP)/6_gds.stamp: $(TOP)/6_final.def $(PART)/6_final.gds $(PART)/vec_part.lef FORCE
	$(call stamp,$@,$(TOP)/6_final.def $(PART)/6_final.gds $(PART)/vec_part.lef scripts/def_to_gds.py)

$(TOP)/6_final.gds: $(TOP)/6_gds.stamp
	klayout -zz -r scripts/def_to_gds.py -rd design=$(TOP)/6_final.def -rd stream=$@ -rd lefs="$(KIT_LEFS) $(PART)/vec_part.lef" \
	  -rd cells="$(KIT_GDS) $(PART)/6_final.gds" -rd empty="fakeregfile_.*" > $(TOP)/6_gds.log 2>&1 \
	  || { tail -20 $(TOP)/6_gds.log; exit 1; }

floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_2_detail_route.odb
layout-part: $(PART)/6_final.gds $(PART_VIEWS)
abstract-part: $(PART_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_detail_route.odb
layout-top: $(TOP)/6_final.gds

floorplan-check: $(PART)/3_place.odb
	$(call layout,DB=$<,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)

floorplan-check-routed: $(PART)/6_final.odb $(TOP)/6_final.odb
	$(call layout,DB=$(PART)/6_final.odb,scripts/check_floorplan.tcl,$(PART)/check_floorplan_routed.log)
	$(call layout,DB=$(TOP)/6_final.odb,scripts/check_floorplan.tcl,$(TOP)/check_floorplan_routed.log)

floorplan-check-top: $(TOP)/3_place.odb
	$(call layout,DB=$<,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)

# picture of the last partition stage written as DEF
PART_PICTURE_DEF ?= $(PART)/6_final.def

TOP_PICTURE_DEF ?= $(TOP)/6_final.def

picture-part: $(PART_PICTURE_DEF)
	DEF=$< IMAGE=$(PART)/layout.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl \
	  > $(PART)/picture.log 2>&1 || { tail -20 $(PART)/picture.log; exit 1; }
	convert $(PART)/layout.png -resize 1000x doc/images/vec_part.png

picture-top: $(TOP_PICTURE_DEF) $(PART)/vec_part.lef
	DEF=$< BLOCK_LEFS=$(PART)/vec_part.lef HIDE_SUPPLY=1 IMAGE=$(TOP)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }
	convert $(TOP)/layout.png -resize 1000x doc/images/lampang_vec.png
