# Layout stages of both products' levels, from the synthesized netlist to the routed GDS

# The place-and-route tool comes from tools/tools.mk; left empty here, so that a
# run without it stops at once
PNR ?=
PICTURE_TOOL ?= openroad
IMAGE_TOOL ?= convert
BUILD ?= build
CLOCK_ARRIVAL_TCL ?= /opt/signoff/sdc.tcl
LAYOUT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
LAYOUT_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
LAYOUT_SRAM_DIR ?= $(LAYOUT_KIT)/sg13g2_sram

LAYOUT_COMMON := flow/common/corners.tcl flow/common/geometry.tcl flow/common/reports.tcl flow/common/gated_branches.tcl

# Sources by content where the Makefile gives content stamps, else by date
content ?= $(1)
GDS_TOOL ?= klayout

# Extraction for the timing ECO and the final timing runs in the open timer, whose
# extraction engine is the one that sign-off runs. The place-and-route tool's own
# read 0.1 ns more setup slack away on the same layout.
EXTRACT_TOOL ?= openroad
EXTRACT_THREADS ?= $(or $(THREADS),4)
LAYOUT_RC_RULES ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_CORNERS := slow typ fast

# Products: the band partition, the top that holds four copies of it, and their memories.
# Usage: $(call layout_product,BAND LEVEL,TOP LEVEL,BAND SRAM,TOP SRAM)
define layout_product
LAYOUT_ROLE_$(1) := das_band
LAYOUT_ROLE_$(2) := das_top
$(foreach level,$(1) $(2),BAND_LEVEL_$(level) := $(1)
TOP_LEVEL_$(level) := $(2)
BAND_SRAM_$(level) := $(3)
TOP_SRAM_$(level) := $(4)
)
SRAM_MACROS_$(1) := $(3)
SRAM_MACROS_$(2) := $(4)

# The top is laid out against the partition's final views
BLOCK_VIEWS_$(2) := $(BUILD)/$(1)/views
GDS_BLOCKS_$(2) := $(BUILD)/$(1)/final.gds
FLOORPLAN_INPUTS_$(2) := $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _fast.lib)

# The partition's outline is sized from the whole strip, the top's region included
FLOORPLAN_INPUTS_$(1) := $(BUILD)/$(2)/synth.v

# Top routing layer of a level, for the ECO's detailed route
ECO_TOP_LAYER_$(1) := Metal5
ECO_TOP_LAYER_$(2) := TopMetal1
endef
$(eval $(call layout_product,das_band,das_top,RM_IHPSG13_1P_512x32_c2_bm_bist,RM_IHPSG13_2P_512x16_c2_bm_bist))
LAYOUT_SDC_das_band := constraints/das_band.sdc
LAYOUT_SDC_das_top := constraints/das_top.sdc
$(eval $(call layout_product,das_band_4k,das_top_4k,RM_IHPSG13_1P_1024x32_c2_bm_bist,RM_IHPSG13_2P_1024x16_c2_bm_bist))
# The derivative keeps release 2.0's constraints
LAYOUT_SDC_das_band_4k := constraints/das_band.sdc
LAYOUT_SDC_das_top_4k := constraints/das_top.sdc
LAYOUT_LEVELS := das_band das_top das_band_4k das_top_4k

# A stage script of the level's own, else its role's, else the one every level shares
layout_script = $(firstword $(wildcard flow/$(1)/$(2).tcl flow/$(LAYOUT_ROLE_$(1))/$(2).tcl) flow/common/$(2).tcl)

layout_env = PLATFORM_DIR=$(LAYOUT_PLATFORM) SRAM_DIR=$(LAYOUT_SRAM_DIR) \
    RESULTS_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(LAYOUT_SDC_$(1)) \
    TIMING_MODE=func CLOCK_ARRIVAL_TCL=$(CLOCK_ARRIVAL_TCL) LEVEL=$(1) \
    BAND_LEVEL=$(BAND_LEVEL_$(1)) TOP_LEVEL=$(TOP_LEVEL_$(1)) BAND_SRAM=$(BAND_SRAM_$(1)) TOP_SRAM=$(TOP_SRAM_$(1)) \
    SRAM_MACROS="$(SRAM_MACROS_$(1))" BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))"

define layout_tool_check
@test -n "$(PNR)" || { echo "PNR is empty: tools/tools.mk names the place-and-route tool"; exit 1; }
endef

# Usage: $(call layout_run,LEVEL,SCRIPT,LOG,extra environment)
define layout_run
$(layout_tool_check)
mkdir -p $(BUILD)/$(1)/logs
$(call layout_env,$(1)) $(4) $(PNR) -exit -no_init $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
    || { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# Stage rules: each stage reads the database of the one before and writes its own
# .odb and .def, named after the stage unless a fourth argument names them
define layout_stage
$(BUILD)/$(1)/$(or $(4),$(2)).odb: $(3) $(call content,$(call layout_script,$(1),$(2)) $(LAYOUT_COMMON))
	$$(call layout_run,$(1),$(call layout_script,$(1),$(2)),$(2))
endef

# Parasitics of a routed stage, one SPEF a corner in LEVEL/parasitics
# Usage: $(call layout_extract,LEVEL,STAGE)
corner_spefs = $(foreach corner,$(LAYOUT_CORNERS),$(BUILD)/$(1)/parasitics/$(2)_$(corner).spef)
layout_lefs = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS_$(1)),$(LAYOUT_SRAM_DIR)/lef/$(macro).lef) $(filter %.lef,$(FLOORPLAN_INPUTS_$(1)))
define layout_extract
$(call corner_spefs,$(1),$(2)) &: $(BUILD)/$(1)/$(2).odb $(call content,flow/common/extract.tcl)
	mkdir -p $(BUILD)/$(1)/parasitics $(BUILD)/$(1)/logs
	EXTRACT_LEFS="$(call layout_lefs,$(1))" EXTRACT_DEF=$(BUILD)/$(1)/$(2).def EXTRACT_RULES=$(LAYOUT_RC_RULES) \
	    EXTRACT_OUT=$(BUILD)/$(1)/parasitics/$(2) CORNERS="$(LAYOUT_CORNERS)" \
	    $(EXTRACT_TOOL) -no_init -threads $(EXTRACT_THREADS) -exit flow/common/extract.tcl \
	    > $(BUILD)/$(1)/logs/extract_$(2).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/extract_$(2).log; exit 1; }
endef

define layout_level
$(call layout_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v $(call content,$(LAYOUT_SDC_$(1)) flow/common/spare.tcl) $(FLOORPLAN_INPUTS_$(1)))
$(call layout_stage,$(1),scan,$(BUILD)/$(1)/floorplan.odb)
$(call layout_stage,$(1),pdn,$(BUILD)/$(1)/scan.odb)
$(call layout_stage,$(1),stitch,$(BUILD)/$(1)/pdn.odb)
$(call layout_stage,$(1),global,$(BUILD)/$(1)/stitch.odb)
$(call layout_stage,$(1),place,$(BUILD)/$(1)/global.odb)
$(call layout_stage,$(1),cts,$(BUILD)/$(1)/place.odb $(call content,flow/common/macro_clock.tcl))
$(call layout_stage,$(1),route,$(BUILD)/$(1)/cts.odb)

# Timing ECO on the routed database, which it leaves as it is where nothing misses,
# and the final database on the ECO's extracted wires
$(call layout_extract,$(1),route)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb $(call corner_spefs,$(1),route) \
    $(call content,flow/common/eco.tcl $(LAYOUT_COMMON))
	$$(call layout_run,$(1),flow/common/eco.tcl,eco,ECO_TOP_LAYER=$(ECO_TOP_LAYER_$(1)) ECO_REPAIR_OPTIONS="$(PNR_ECO_REPAIR)")
$(call layout_extract,$(1),eco)
$(call layout_stage,$(1),finish,$(BUILD)/$(1)/eco.odb $(call corner_spefs,$(1),eco),final)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb
	@test -f $$@

# GDS: the final DEF with the kit's cell and SRAM layouts
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(call content,flow/common/gds.py) $(GDS_BLOCKS_$(1))
	$(GDS_TOOL) -zz -r flow/common/gds.py -rd def=$$< -rd top=$(1) -rd map=$(LAYOUT_PLATFORM)/sg13g2.map \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(foreach macro,$(SRAM_MACROS_$(1)),$(LAYOUT_SRAM_DIR)/lef/$(macro).lef) $(abspath $(filter %.lef,$(FLOORPLAN_INPUTS_$(1))))" \
	    -rd gds="$(LAYOUT_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	        $(foreach macro,$(SRAM_MACROS_$(1)),$(LAYOUT_SRAM_DIR)/gds/$(macro).gds) $(GDS_BLOCKS_$(1))" \
	    -rd out=$$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# The timing ECO of one level alone
eco-%: $(BUILD)/%/eco.odb
	@grep '^ECO' $(BUILD)/$*/logs/eco.log

# Views of a routed level for the level above: the abstract and one timing view
# a corner, each written in a session of its own
define layout_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.odb $(call content,$(call layout_script,$(1),views) $(LAYOUT_COMMON))
	mkdir -p $$(dir $$@)
	$$(call layout_run,$(1),$(call layout_script,$(1),views),views_abstract,VIEW=abstract CORNERS=slow)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(call corner_spefs,$(1),eco) \
    $(call content,$(call layout_script,$(1),views) $(LAYOUT_COMMON)) $(if $(BLOCK_VIEWS_$(1)),$(BLOCK_VIEWS_$(1))/$(BAND_LEVEL_$(1))_%.lib)
	mkdir -p $$(dir $$@)
	$$(call layout_run,$(1),$(call layout_script,$(1),views),views_$$*,VIEW=timing CORNERS=$$* TIMING_VIEW=1)

# The routed level with its GDS, netlist and views
layout-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v \
    $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typ.lib _fast.lib)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_views,$(level))))

# Pictures of the placed and the routed levels, cut to 16 colours to stay small
# Usage: $(call layout_picture,STAGE,DEF)
define layout_picture
runs/%_$(1).png: $(BUILD)/%/$(2).def $(call content,flow/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) PICTURE_DEF=$(BUILD)/$$*/$(2).def \
	    PICTURE_LEFS="$(LAYOUT_SRAM_DIR)/lef/$$(SRAM_MACROS_$$*).lef $$(filter %.lef,$$(FLOORPLAN_INPUTS_$$*))" \
	    PICTURE_WIDTH=$$(if $$(filter das_top%,$$*),1600,800) PICTURE_FILE=$$@ \
	    $(PICTURE_TOOL) -exit -no_init flow/common/picture.tcl > $(BUILD)/$$*/logs/picture_$(1).log 2>&1 \
	    || { tail -n 20 $(BUILD)/$$*/logs/picture_$(1).log; exit 1; }
	$(IMAGE_TOOL) $$@ -colors 16 $$@
endef
$(eval $(call layout_picture,place,place))
$(eval $(call layout_picture,route,final))

.PHONY: $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix layout-,$(LAYOUT_LEVELS)) place-pictures route-pictures ci-place
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place.odb))
place-pictures: $(foreach level,$(LAYOUT_LEVELS),runs/$(level)_place.png)
route-pictures: $(foreach level,$(LAYOUT_LEVELS),runs/$(level)_route.png)

# Short flow for CI: das_band through global placement, whose DEF the early
# sign-off run takes
ci-place: $(BUILD)/das_band/global.odb
