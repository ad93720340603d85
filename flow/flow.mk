include tools/layout.mk

# Runs repeat exactly only at one thread count.
LAYOUT_THREADS := 8
PART := $(BUILD)/vec_part
TOP := $(BUILD)/lampang_vec
FLOW_COMMON := $(wildcard flow/common/*.tcl)

part_settings = DESIGN=vec_part BUILD_DIR=$(PART) NETLIST=$(PART)/1_synth.v \
  SDC=constraints/vec_part.sdc THREADS=$(LAYOUT_THREADS)

.PHONY: floorplan-part place-part cts-part route-part layout-part abstract-part floorplan-check picture-part

$(PART)/2_floorplan.odb: $(PART)/1_synth.v constraints/vec_part.sdc flow/vec_part/2_floorplan.tcl \
  flow/vec_part/pins.tcl $(FLOW_COMMON)
	$(call layout,$(part_settings),flow/vec_part/2_floorplan.tcl,$(PART)/2_floorplan.log)

$(PART)/3_place.odb: $(PART)/2_floorplan.odb flow/vec_part/3_place.tcl
	$(call layout,$(part_settings),flow/vec_part/3_place.tcl,$(PART)/3_place.log)

$(PART)/3_place.def $(PART)/3_place.v: $(PART)/3_place.odb

$(PART)/4_cts.odb: $(PART)/3_place.odb flow/vec_part/4_cts.tcl
	$(call layout,$(part_settings),flow/vec_part/4_cts.tcl,$(PART)/4_cts.log)

floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
cts-part: $(PART)/4_cts.odb

floorplan-check: $(PART)/3_place.odb
	$(call layout,DB=$<,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)

# picture of the last partition stage written as DEF
PART_PICTURE_DEF ?= $(PART)/3_place.def

picture-part: $(PART_PICTURE_DEF)
	DEF=$< IMAGE=$(PART)/layout.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl \
	  > $(PART)/picture.log 2>&1 || { tail -20 $(PART)/picture.log; exit 1; }
