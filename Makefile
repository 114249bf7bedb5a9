# Iowa-DAS: synthesis, layout, checks, sign-off and hand-off views

include tools/tools.mk

.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

BUILD := build
SIGNOFF := signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
CLOCK_ARRIVAL_TCL := /opt/signoff/sdc.tcl
export PDK_ROOT ?= /opt/pdk

# Cell views
# Every stage reads the views that sign-off times with: the flow platform's copy of
# the standard cells and the kit's SRAMs. The kit's own standard-cell Liberty is a
# later revision whose pin capacitances and tables differ (run cell_views).
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
SRAM_1P := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x16_c2_bm_bist
STDCELL_SLOW := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Synthesis at the slow corner, standard cells first and macros last
SYNTH_LIBS := $(STDCELL_SLOW) \
    $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
SYNTH_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef

# Sources as the design files list them
BAND_DESIGN := designs/das_band.json
TOP_DESIGN := designs/das_top.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BAND_RTL := $(call design_files,$(BAND_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))

# Results of the layout stages (flow/layout.mk): each stage writes LEVEL/STAGE.odb, with its DEF
# beside it, and CI takes das_band through global placement
BAND_SYNTH := $(BUILD)/das_band/synth.v
TOP_SYNTH := $(BUILD)/das_top/synth.v
BAND_SDC := constraints/das_band.sdc
TOP_SDC := constraints/das_top.sdc
BAND_PLACED_DB := $(BUILD)/das_band/place.odb
BAND_PLACED := $(BUILD)/das_band/place.def
BAND_PLACED_NETLIST := $(BUILD)/das_band/place.v
BAND_FINAL := $(addprefix $(BUILD)/das_band/final.,def gds v)
TOP_FINAL := $(addprefix $(BUILD)/das_top/final.,def gds v)
BAND_VIEWS := $(addprefix $(BUILD)/das_band/views/das_band,.lef _slow.lib _typ.lib _fast.lib)
TOP_VIEWS := $(addprefix $(BUILD)/das_top/views/das_top,.lef _slow.lib _typ.lib _fast.lib)
ASSEMBLED_GDS := $(BUILD)/das_top/assembled.gds

-include flow/layout.mk

# Own checks beside the sign-off command, with their scripts in tests/
OWN_CHECKS := floorplan-check floorplan-check-top scan-shift xprop flat-timing latency latency-netlist

.PHONY: all synth place check ci signoff handoff equiv own-checks xprop latency latency-netlist \
    $(addprefix bench-,das_band das_top) $(addprefix early-,das_band das_top)

all: signoff handoff

# Synthesis
# COMP_TAPS=N synthesizes das_band alone with that filter length, into build/das_band-tapsN,
# for sizing the partition; the committed design keeps the RTL's default.
synth: $(BAND_SYNTH) $(TOP_SYNTH)

$(BAND_SYNTH): $(BAND_DESIGN) $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	$(call synthesize,das_band,$(@D),$(BAND_RTL))

$(TOP_SYNTH): $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	$(call synthesize,das_top,$(@D),$(TOP_RTL),blackbox=das_band)

ifneq ($(COMP_TAPS),)
synth: $(BUILD)/das_band-taps$(COMP_TAPS)/synth.v

$(BUILD)/das_band-taps$(COMP_TAPS)/synth.v: $(BAND_DESIGN) $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,das_band,$(@D),$(BAND_RTL),parameters=COMP_TAPS=$(COMP_TAPS))
endif

# Layout
place: place-das_band place-das_top

# Checks on every landing (the README's test command)
ci: check

check: bench-das_band bench-das_top early-das_band early-das_top equiv floorplan-check

CHECK_GROUPS := lock,design,bench,coverage,mutants
bench-das_band bench-das_top: bench-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/$*-bench

# The partition is judged on its placed layout, the top on its netlist
early-das_band: $(BAND_PLACED_DB)
	$(SIGNOFF_RUN) signoff/das_band.toml --early $(BAND_PLACED) --out $(BUILD)/signoff/das_band-early

early-das_top: $(TOP_SYNTH)
	$(SIGNOFF_RUN) signoff/das_top.toml --early $< --out $(BUILD)/signoff/das_top-early

equiv: $(BAND_PLACED_DB) $(BAND_SYNTH)
	$(call equivalence,das_band,$(BAND_PLACED_NETLIST),$(BAND_RTL),scan_e)

# Sign-off of every level, the partition first; a failing level does not stop the next
signoff: $(BAND_FINAL) $(BAND_VIEWS) $(TOP_FINAL)
	status=0; \
	$(SIGNOFF_RUN) signoff/das_band.toml || status=1; \
	$(SIGNOFF_RUN) signoff/das_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Floorplan and scan targets of the placed partition, and of the placed top once it exists
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef
floorplan-check: $(BAND_PLACED_DB)
	python3 tests/check_floorplan.py --level das_band --def $(BAND_PLACED) $(addprefix --lef ,$(LAYOUT_LEFS))

floorplan-check-top: $(BUILD)/das_top/place.odb
	python3 tests/check_floorplan.py --level das_top --def $(BUILD)/das_top/place.def \
	    $(addprefix --lef ,$(LAYOUT_LEFS) $(BUILD)/das_band/views/das_band.lef)

# Four-state simulation: no control output is unknown after each reset alone
xprop:
	tests/xprop/run.sh

# Sample broadcast and reference loop latencies, on the RTL and on the assembled netlists
latency:
	tests/latency/run.sh

latency-netlist: $(TOP_FINAL) $(BAND_FINAL)
	VIEW=netlist NETLIST="$(BUILD)/das_top/final.v $(BUILD)/das_band/final.v" tests/latency/run.sh

# Hand-off views
HANDOFF := $(BUILD)/handoff
handoff: $(BAND_FINAL) $(TOP_FINAL) $(BAND_VIEWS) $(TOP_VIEWS) $(ASSEMBLED_GDS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(BUILD)/das_band/final.gds $(HANDOFF)/gds/das_band.gds
	cp $(BUILD)/das_top/final.gds $(HANDOFF)/gds/das_top.gds
	cp $(ASSEMBLED_GDS) $(HANDOFF)/gds/das_top_assembled.gds
	cp $(filter %.lef,$(BAND_VIEWS) $(TOP_VIEWS)) $(HANDOFF)/lef/
	cp $(filter %.lib,$(BAND_VIEWS) $(TOP_VIEWS)) $(HANDOFF)/lib/
	cp $(BUILD)/das_band/final.v $(HANDOFF)/netlist/das_band.v
	cp $(BUILD)/das_top/final.v $(HANDOFF)/netlist/das_top.v
	for level in das_band das_top; do \
	  for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF)/spef/$${level}_$$(basename $$spef) || exit 1; \
	  done; \
	done
	cp $(BAND_SDC) $(TOP_SDC) $(HANDOFF)/sdc/

# Scan shift through every chain of both final netlists. The cells are simulated by
# models written from the slow Liberty, without delays.
.PHONY: scan-shift flat-timing
SCAN_MODELS := $(BUILD)/scan_shift/cells.v
$(SCAN_MODELS): tools/tools.mk
	mkdir -p $(@D)
	$(call cell_models,$@,$(STDCELL_SLOW))
	test -s $@ || { echo "no cell models in $@: tools/tools.mk gives cell_models"; exit 1; }

scan-shift: $(SCAN_MODELS) $(BUILD)/das_band/final.v $(BUILD)/das_top/final.v
	CELL_MODELS=$(abspath $(SCAN_MODELS)) tests/scan_shift/run.sh

# Flat timing of das_top with the four copies of das_band, each level with the
# parasitics that the sign-off command extracted, in both modes at the slow and fast corners
flat-timing: $(BUILD)/das_band/final.v $(BUILD)/das_top/final.v
	PNR="$(PNR)" CLOCK_ARRIVAL_TCL=$(CLOCK_ARRIVAL_TCL) tests/flat_timing/run.sh
