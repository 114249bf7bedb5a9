# Release 1.3's change as a metal-only ECO on the top's routed base

# The frozen design's sources stay as they are. The patches in eco/, in name order, are applied to a
# copy of the sources in build/eco/src. The copy is made anew on every run and replaces the last one
# only when its content differs, so that what depends on it runs again only after a change.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl model tb tests designs
ECO_STAMP := $(BUILD)/eco/src.sha256
ECO_BUILD := $(BUILD)/das_top_eco

.PHONY: eco-copy eco-patch layout-das_top_eco
eco-copy: $(ECO_STAMP)
$(ECO_STAMP): FORCE
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_SOURCES) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC).new && find . -type f | LC_ALL=C sort | xargs sha256sum > ../src.new.sha256
	if cmp -s $(BUILD)/eco/src.new.sha256 $@; then \
	  rm -rf $(ECO_SRC).new $(BUILD)/eco/src.new.sha256; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $(BUILD)/eco/src.new.sha256 $@; \
	fi

# The changed top, synthesized as the base's top was: the ECO's reference. It follows the content
# of the copy's RTL, so that a change of the copy's tests alone leaves it as it is.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_TOP_RTL): $(ECO_STAMP)
	@test -f $@
$(ECO_BUILD)/synth.v: $(call content,$(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,das_top,$(@D),$(ECO_TOP_RTL),blackbox=das_band)

# The patch: the smallest logic on the base's nets that makes the base equal to the reference,
# proved so before layout by the equivalence check of the patched netlist with the changed RTL
eco-patch: $(ECO_BUILD)/patch.tcl
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(BUILD)/das_top/final.v $(call content,flow/das_top/eco_patch.py)
	python3 flow/das_top/eco_patch.py --base $(BUILD)/das_top/final.v --reference $(ECO_BUILD)/synth.v \
	    --liberty $(STDCELL_SLOW) --json $(ECO_BUILD)/patch.json --netlist $(ECO_BUILD)/patched.v \
	    --tcl $@.part > $(ECO_BUILD)/patch.log 2>&1 || { tail -n 20 $(ECO_BUILD)/patch.log; exit 1; }
	$(call equivalence_in,das_top,$(ECO_BUILD)/patch_equiv,$(ECO_BUILD)/patched.v,$(ECO_TOP_RTL),scan_out,das_band,$(ECO_BUILD)/stages)
	mv $@.part $@

# The ECO stage on the base's final database, its parasitics, final database and GDS
LAYOUT_SDC_das_top_eco := $(TOP_SDC)
SRAM_MACROS_das_top_eco := $(SRAM_MACROS_das_top)
BLOCK_VIEWS_das_top_eco := $(BUILD)/das_band/views
# The ECO has no floorplan of its own: this only gives extraction and pictures the partition's abstract
FLOORPLAN_INPUTS_das_top_eco := $(BUILD)/das_band/views/das_band.lef
ECO_ROUTE_TOP := Metal4
$(ECO_BUILD)/change.odb: $(BUILD)/das_top/final.odb $(ECO_BUILD)/patch.tcl $(call content,flow/das_top/eco_change.tcl $(LAYOUT_COMMON))
	$(call layout_run,das_top_eco,flow/das_top/eco_change.tcl,change,ECO_BASE=$(BUILD)/das_top/final.odb \
	    ECO_PATCH=$(ECO_BUILD)/patch.tcl ECO_ROUTE_TOP=$(ECO_ROUTE_TOP))
$(eval $(call layout_extract,das_top_eco,change))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/change.odb $(call corner_spefs,das_top_eco,change) \
    $(call content,flow/common/finish.tcl $(LAYOUT_COMMON))
	$(call layout_run,das_top_eco,flow/common/finish.tcl,finish,FINISH_FROM=change)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	@test -f $@
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call content,flow/common/gds.py) $(GDS_BLOCKS_das_top)
	$(GDS_TOOL) -zz -r flow/common/gds.py -rd def=$< -rd top=das_top -rd map=$(LAYOUT_PLATFORM)/sg13g2.map \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(foreach macro,$(SRAM_MACROS_das_top),$(LAYOUT_SRAM_DIR)/lef/$(macro).lef) $(abspath $(BUILD)/das_band/views/das_band.lef)" \
	    -rd gds="$(LAYOUT_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	        $(foreach macro,$(SRAM_MACROS_das_top),$(LAYOUT_SRAM_DIR)/gds/$(macro).gds) $(GDS_BLOCKS_das_top)" \
	    -rd out=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }

ECO_FINAL := $(addprefix $(ECO_BUILD)/final.,def gds v)

# Views of the changed top for the hand-off, each written in a session of its own
ECO_VIEWS := $(addprefix $(ECO_BUILD)/views/das_top,.lef _slow.lib _typ.lib _fast.lib)
$(ECO_BUILD)/views/das_top.lef: $(ECO_BUILD)/final.odb $(call content,flow/das_top/views.tcl $(LAYOUT_COMMON))
	$(call layout_run,das_top_eco,flow/das_top/views.tcl,views_abstract,VIEW=abstract CORNERS=slow VIEW_PARASITICS=change)
$(ECO_BUILD)/views/das_top_%.lib: $(ECO_BUILD)/final.odb $(call corner_spefs,das_top_eco,change) \
    $(call content,flow/das_top/views.tcl $(LAYOUT_COMMON)) $(BUILD)/das_band/views/das_band_%.lib
	$(call layout_run,das_top_eco,flow/das_top/views.tcl,views_$*,VIEW=timing CORNERS=$* TIMING_VIEW=1 VIEW_PARASITICS=change)

layout-das_top_eco: $(ECO_FINAL) $(ECO_VIEWS)
