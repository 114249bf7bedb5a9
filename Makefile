# Iowa-DAS: synthesis, layout, checks, sign-off and hand-off views

include tools/tools.mk

.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

BUILD := build

# Content stamps
# A rule that depends on $(call content,FILES) runs again when one of the files changes its content,
# not its date, so a fresh checkout beside a kept build folder rebuilds only what changed.
content = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))
$(BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@
.PHONY: FORCE
FORCE:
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
SRAM_1P_4K := RM_IHPSG13_1P_1024x32_c2_bm_bist
SRAM_2P_4K := RM_IHPSG13_2P_1024x16_c2_bm_bist
STDCELL_SLOW := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Synthesis at the slow corner, standard cells first and macros last
SYNTH_LIBS := $(STDCELL_SLOW) \
    $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
SYNTH_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef

# The derivative's levels read its own memories
SYNTH_LIBS_4K := $(STDCELL_SLOW) \
    $(KIT)/sg13g2_sram/lib/$(SRAM_1P_4K)_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM_2P_4K)_slow_1p08V_125C.lib
SYNTH_LEFS_4K := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(SRAM_1P_4K).lef $(KIT)/sg13g2_sram/lef/$(SRAM_2P_4K).lef

# Sources as the design files list them
BAND_DESIGN := designs/das_band.json
TOP_DESIGN := designs/das_top.json
BAND_4K_DESIGN := designs/das_band_4k.json
TOP_4K_DESIGN := designs/das_top_4k.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BAND_RTL := $(call design_files,$(BAND_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
BAND_4K_RTL := $(call design_files,$(BAND_4K_DESIGN))
TOP_4K_RTL := $(call design_files,$(TOP_4K_DESIGN))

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
level_final = $(addprefix $(BUILD)/$(1)/final.,def gds v)
level_views = $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typ.lib _fast.lib)

-include flow/layout.mk

# Products
# Release 2.0's block (das_band in das_top) and the 4,096-bin derivative (das_band_4k in das_top_4k). Each
# own check is written once for a product and made for both: release 2.0's target keeps its name, and
# the derivative's carries -4k (floorplan-check-4k).
# Usage: $(call for_products,name of a define whose arguments are target suffix,partition,top)
for_products = $(eval $(call $(1),,das_band,das_top))$(eval $(call $(1),-4k,das_band_4k,das_top_4k))
RTL_das_band := $(BAND_RTL)
RTL_das_top := $(TOP_RTL)
RTL_das_band_4k := $(BAND_4K_RTL)
RTL_das_top_4k := $(TOP_4K_RTL)

# Own checks beside the sign-off command, with their scripts in tests/
OWN_CHECKS := floorplan-check floorplan-check-top equiv-top scan-shift xprop flat-timing latency latency-netlist \
    compare-release-netlist spare-reach
OWN_CHECKS_4K := $(addsuffix -4k,floorplan-check floorplan-check-top equiv-top scan-shift xprop flat-timing latency \
    latency-netlist spare-reach) compare-derivative-netlist

.PHONY: all synth place check ci signoff handoff unit-equiv unit-compare own-checks xprop latency latency-netlist compare-release compare-release-netlist \
    compare-derivative compare-derivative-netlist xprop-4k latency-4k latency-netlist-4k \
    $(foreach suffix,_ -4k,$(patsubst %_,%,$(addsuffix $(suffix),equiv equiv-top probe-power-copies probe-density probe-ir \
        probe-clock-pins drc-extra-top glitch-power floorplan-check floorplan-check-top spare-reach scan-shift flat-timing))) \
    $(addprefix bench-,$(LAYOUT_LEVELS)) $(addprefix early-,$(LAYOUT_LEVELS))

all: signoff handoff

# Synthesis
# COMP_TAPS=N synthesizes das_band alone with that filter length, into build/das_band-tapsN,
# for sizing the partition; the committed design keeps the RTL's default.
synth: $(BAND_SYNTH) $(TOP_SYNTH) $(BAND_4K_SYNTH) $(TOP_4K_SYNTH)

$(BAND_SYNTH): $(call content,$(BAND_DESIGN) $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,das_band,$(@D),$(BAND_RTL))

$(TOP_SYNTH): $(call content,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,das_top,$(@D),$(TOP_RTL),blackbox=das_band)

# The derivative's levels take release 2.0's constraints, whose ports, clocks and budgets they keep
BAND_4K_SYNTH := $(BUILD)/das_band_4k/synth.v
TOP_4K_SYNTH := $(BUILD)/das_top_4k/synth.v
$(BAND_4K_SYNTH) $(TOP_4K_SYNTH): SYNTH_LIBS := $(SYNTH_LIBS_4K)
$(BAND_4K_SYNTH) $(TOP_4K_SYNTH): SYNTH_LEFS := $(SYNTH_LEFS_4K)

$(BAND_4K_SYNTH): $(call content,$(BAND_4K_DESIGN) $(BAND_4K_RTL) $(BAND_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,das_band_4k,$(@D),$(BAND_4K_RTL),sdc=$(BAND_SDC))

$(TOP_4K_SYNTH): $(call content,$(TOP_4K_DESIGN) $(TOP_4K_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,das_top_4k,$(@D),$(TOP_4K_RTL),blackbox=das_band_4k sdc=$(TOP_SDC))

ifneq ($(COMP_TAPS),)
synth: $(BUILD)/das_band-taps$(COMP_TAPS)/synth.v

$(BUILD)/das_band-taps$(COMP_TAPS)/synth.v: $(call content,$(BAND_DESIGN) $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,das_band,$(@D),$(BAND_RTL),parameters=COMP_TAPS=$(COMP_TAPS))
endif

# Layout
place: place-das_band place-das_top

# Checks on every landing (the README's test command)
ci: check

check: $(addprefix bench-,$(LAYOUT_LEVELS)) bench-extra $(addprefix early-,$(LAYOUT_LEVELS)) equiv equiv-4k \
    floorplan-check floorplan-check-4k unit-compare

CHECK_GROUPS := lock,design,bench,coverage,mutants
$(addprefix bench-,$(LAYOUT_LEVELS)): bench-%:
	$(SIGNOFF_RUN) signoff/$*.toml --only $(CHECK_GROUPS) --out $(BUILD)/signoff/$*-bench

# The testbench on the RTL of both products, on the runs that no design file's bench list holds
# (tests/compare_release/runs.py --extra), into build/bench_extra. BENCH_RTL=DIR takes another RTL folder.
BENCH_RTL ?= rtl
.PHONY: bench-extra
bench-extra:
	BENCH_RTL=$(BENCH_RTL) BENCH_BUILD=$(BUILD)/bench_extra tests/bench_extra/run.sh

# Synthesis libraries of each product, for the equivalence checks
SYNTH_LIBS_das_band := $(SYNTH_LIBS)
SYNTH_LIBS_das_band_4k := $(SYNTH_LIBS_4K)

# Early sign-off and equivalence of a product
# The partition is judged on its placed layout, the top on its netlist. The top's final netlist is
# proved against its RTL with the copies as boxes: sign-off's rtl check leaves part of the continuity
# loop to random cycles, and this is a full proof.
define product_equivalence
early-$(2): $(BUILD)/$(2)/place.odb
	$$(SIGNOFF_RUN) signoff/$(2).toml --early $(BUILD)/$(2)/place.def --out $(BUILD)/signoff/$(2)-early

early-$(3): $(BUILD)/$(3)/synth.v
	$$(SIGNOFF_RUN) signoff/$(3).toml --early $$< --out $(BUILD)/signoff/$(3)-early

equiv$(1) equiv-top$(1): SYNTH_LIBS := $(SYNTH_LIBS_$(2))
equiv$(1): $(BUILD)/$(2)/place.odb $(BUILD)/$(2)/synth.v
	$$(call equivalence,$(2),$(BUILD)/$(2)/place.v,$(RTL_$(2)),scan_e)

equiv-top$(1): $(BUILD)/$(3)/final.v $(BUILD)/$(3)/synth.v
	$$(call equivalence,$(3),$(BUILD)/$(3)/final.v,$(RTL_$(3)),scan_out,$(2))
endef
$(call for_products,product_equivalence)

# Sign-off of every level, each product's partition before its top; a failing level does not stop
# the next, nor a failing own check the others. SIGNOFF_FLAGS=--release applies the release bars,
# under which an open item fails.
SIGNOFF_FLAGS ?=
signoff: $(foreach level,$(LAYOUT_LEVELS),$(call level_final,$(level))) $(BAND_VIEWS) $(call level_views,das_band_4k)
	status=0; \
	for level in das_band das_top das_band_4k das_top_4k; do \
	  $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS) $(OWN_CHECKS_4K)

# Layout views that a product's checks read: both memories' abstracts
product_lefs = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(BAND_SRAM_$(1)).lef $(KIT)/sg13g2_sram/lef/$(TOP_SRAM_$(1)).lef

# Floorplan and scan targets of a product's placed partition, and of its placed top. Spare reach:
# every logic cell within 150 um (Manhattan) of a full spare cluster, at both levels' final layouts.
define product_layout_checks
floorplan-check$(1): $(BUILD)/$(2)/place.odb
	python3 tests/check_floorplan.py --level $(2) --def $(BUILD)/$(2)/place.def $$(addprefix --lef ,$$(call product_lefs,$(2)))

floorplan-check-top$(1): $(BUILD)/$(3)/place.odb
	python3 tests/check_floorplan.py --level $(3) --def $(BUILD)/$(3)/place.def \
	    $$(addprefix --lef ,$$(call product_lefs,$(2)) $(BUILD)/$(2)/views/$(2).lef)

spare-reach$(1): $(BUILD)/$(2)/final.def $(BUILD)/$(3)/final.def
	status=0; \
	for level in $(2) $(3); do \
	  python3 tests/spare_reach.py --def $(BUILD)/$$$$level/final.def $$(addprefix --lef ,$$(call product_lefs,$(2))) || status=1; \
	done; \
	exit $$$$status
endef
$(call for_products,product_layout_checks)

# PRODUCT=das_top_4k runs xprop, latency and latency-netlist on the 4,096-bin derivative, into
# build/xprop/das_top_4k and build/latency/das_top_4k
PRODUCT ?= das_top
PRODUCT_BAND := $(subst das_top,das_band,$(PRODUCT))
PRODUCT_NETLIST := $(BUILD)/$(PRODUCT)/final.v $(BUILD)/$(PRODUCT_BAND)/final.v

# Four-state simulation: no control output is unknown after each reset alone
xprop:
	PRODUCT=$(PRODUCT) tests/xprop/run.sh

# Sample broadcast and reference loop latencies, on the RTL and on the assembled netlists
latency:
	PRODUCT=$(PRODUCT) tests/latency/run.sh

latency-netlist: $(if $(filter das_top,$(PRODUCT)),$(TOP_FINAL) $(BAND_FINAL),$(PRODUCT_NETLIST))
	PRODUCT=$(PRODUCT) VIEW=netlist NETLIST="$(PRODUCT_NETLIST)" tests/latency/run.sh

# The same runs on the derivative, named like the other checks' twins
xprop-4k latency-4k latency-netlist-4k: %-4k:
	$(MAKE) PRODUCT=das_top_4k $*

# The partition's units that release 1.2 restructures, each proved equal to release 1.1's, all three
# tried before the target fails. The CIC equals release 1.1's only on the tag sequences that the
# realignment gives (an instant every fourth pair, its parity moved only by a restart), which a proof
# of the unit alone does not assume, so it fails here. make unit-compare compares the units with
# release 2.0's by simulation instead.
unit-equiv:
	status=0; \
	$(call unit_equivalence,band_cic) || status=1; \
	$(call unit_equivalence,band_comp_fir,TAPS=15) || status=1; \
	$(call unit_equivalence,band_cordic) || status=1; \
	exit $$status

# The das_band units whose registers may change (band_nco_mix, band_cic, band_comp_fir, band_cordic and
# band_phase) clock by clock against release 2.0's (commit c4dfe21), into build/unit_compare. The
# release's unit, renamed and with its plain tag types taken as bin_types#(11), is bound beside every
# instance and fed its inputs on every bench run of the release comparison, and the CIC also runs on
# random legal stimulus. UNIT=NAME takes one unit, UNIT_RUNS="NAME ..." other bench runs, and UNIT_CLOCKS
# and UNIT_SEED set the random run (400,000 clocks, seed 1). BAD=1 puts a copy of each unit under test
# whose outputs are one clock late, which must fail.
unit-compare:
	tests/unit_compare/run.sh

# Every output of das_top and of its four copies, clock by clock, against release 2.0's RTL (commit
# c4dfe21 from git, with the repairs of configuration sets that tests/compare_release/config_sets.patch
# applies) on every run of both design files' bench lists and min_stagger,
# period8624, live_refused, refused_band3 and power_up, into build/compare_release. A run passes only when every
# output is equal and the bench passes under test. COMPARE_RELEASE=COMMIT, with COMPARE_PATCH=COMMIT:FILE
# or a file for another patch on it (empty for none), takes another reference, COMPARE_RTL=DIR another
# RTL folder under test, COMPARE_RUNS="NAME ..." other runs and COMPARE_BUILD=DIR another folder. LATE_GATE=1 (clock gates one
# clock late), LATE_CORDIC=1 (band_cordic one clock late), INVERTED_LIVE=1 (the LIVE_ONLY gate drops the
# live words), UNGATED_LIVE=1 (LIVE_ONLY in force from the take of its set) or UNCHECKED_LIVE=1 (LIVE_ONLY
# of a refused set in force from the next shot) puts a bad copy under test, which must fail.
compare-release:
	tests/compare_release/run.sh

# The same comparison with the assembled final netlists of both levels under test, into
# build/compare_release/netlist. Both levels' scan outputs are left out, since only the netlists link the chains.
compare-release-netlist: $(TOP_FINAL) $(BAND_FINAL)
	NETLIST="$(BUILD)/das_top/final.v $(BUILD)/das_band/final.v" tests/compare_release/run.sh

# The 4,096-bin derivative against release 2.0's RTL (commit c4dfe21 with the same patch) on the runs of
# compare-release, into build/compare_derivative. Release 2.0's RTL runs each case of tests/cases and das_top_4k the case of the
# same name in tests/cases_4k, whose stimulus and sets must be the same. Each run is split at each release
# of rst_n and aligned at its first launch, which must come at the later of the set's start and the
# derivative's wait of 1,040 cycles. Every core output of the top and of the four copies must then be
# equal in every clock, with the stream's words moved to the derivative's slot counter. Every ring output
# must carry each host frame's bytes as in release 2.0 and be idle otherwise, with the read-back of N_BINS
# and SHOT_PERIOD at the derivative's reset values and widths and the top's STATUS at its own start-up. A
# run whose sets hold release 2.0's reset values, or whose frames are timed in ring_clk cycles from launches
# after releases of rst_n (commit_paths), is checked by the derivative's bench alone. COMPARE_RTL,
# COMPARE_RUNS and COMPARE_BUILD work as for compare-release, and EARLY_LAUNCH=1 puts a copy whose
# start-up wait ends a cycle early under test, which must fail.
compare-derivative:
	tests/compare_derivative/run.sh

# The same comparison with the derivative's assembled final netlists under test, into
# build/compare_derivative/netlist. Both levels' scan outputs are left out, as in compare-release-netlist.
compare-derivative-netlist: $(addprefix $(BUILD)/das_top_4k/final.,def gds v) $(addprefix $(BUILD)/das_band_4k/final.,def gds v)
	NETLIST="$(BUILD)/das_top_4k/final.v $(BUILD)/das_band_4k/final.v" tests/compare_derivative/run.sh

# The levels and memories of a product, for the scripts in tests/
product_env = BAND_LEVEL=$(1) TOP_LEVEL=$(TOP_LEVEL_$(1)) BAND_SRAM=$(BAND_SRAM_$(1)) TOP_SRAM=$(TOP_SRAM_$(1))

# Probes, glitch power and the top's extra DRC of a product
# Probes give figures that the project's configuration leaves out, from sign-off runs on configuration
# copies (tests/probes/run.sh), into build/probe (build/probe_4k): the partition's power with each copy's
# activity, the kit's density rules on one level's GDS (LEVEL=das_top for the product's top, else its
# partition), and the top's static drop at both strip ends and at the east end alone, with the copies at
# their own run's power and at COPY_MW (the glitch power estimate). None judges the design.
#
# Glitch power gives copy 0's power and the top's own by unit and group, with cell and wire delays in
# simulation and without (glitch power, which sign-off's zero-delay activity leaves out), on the whole
# workload run and its steady window, beside sign-off's own per-cell figures, which a sign-off run must
# have left, with each measured copy's and the top's SRAM group. GLITCH_COPIES="1 2 3" measures the
# other copies too, and the block. GLITCH_BUILD=DIR measures another build folder's final layouts,
# which are then not rebuilt, into DIR/glitch_power (DIR/glitch_power_4k).
#
# The top's DRC with the kit's extra rules, which a release run of over 10,000 cells leaves out, takes
# the copies as black boxes only beside a passing run of the partition in build/signoff/PARTITION, as
# make signoff leaves it.
LEVEL ?= das_band
GLITCH_BUILD ?= $(BUILD)
define product_probes
probe-power-copies$(1): $(call level_final,$(2))
	$(call product_env,$(2)) PROBE_BUILD=probe$(subst -,_,$(1)) tests/probes/run.sh power-copies 4

probe-density$(1): $(if $(filter das_top%,$(LEVEL)),$(call level_final,$(3))) $(call level_final,$(2))
	$(call product_env,$(2)) PROBE_BUILD=probe$(subst -,_,$(1)) \
	    LEVEL=$(if $(filter das_top%,$(LEVEL)),$(3),$(2)) tests/probes/run.sh density 4

probe-ir$(1): $(call level_final,$(3)) $(call level_final,$(2))
	$(call product_env,$(2)) PROBE_BUILD=probe$(subst -,_,$(1)) tests/probes/run.sh ir 8

probe-clock-pins$(1): $(call level_final,$(2))
	$(call product_env,$(2)) PROBE_BUILD=probe$(subst -,_,$(1)) PNR=$$(PNR) tests/probes/run.sh clock-pins

glitch-power$(1): $$(if $$(filter $$(abspath $$(BUILD)),$$(abspath $$(GLITCH_BUILD))),$(call level_final,$(3)) $(call level_final,$(2)))
	$(call product_env,$(2)) GLITCH_FOLDER=glitch_power$(subst -,_,$(1)) PNR="$$(PNR)" \
	    CLOCK_ARRIVAL_TCL=$$(CLOCK_ARRIVAL_TCL) GLITCH_BUILD=$$(GLITCH_BUILD) tests/glitch_power/run.sh

drc-extra-top$(1): $(call level_final,$(3))
	test -s $(BUILD)/signoff/$(2)/report.json || { echo "drc-extra-top$(1): run make signoff first"; exit 1; }
	$$(SIGNOFF_RUN) signoff/$(3).toml --only drc --out $(BUILD)/signoff/$(3)-drc-extra
endef
$(call for_products,product_probes)

# Hand-off views
# The hand-off carries both products: release 2.0's levels and the derivative's. Every file
# comes from the databases of the last sign-off run: the levels' final layouts, netlists and
# views, the parasitics that sign-off extracted, and each level's constraints of each mode as
# written from its final database. The hand-off stops where a level's GDS or DEF is not the one
# that its sign-off read. Each top's GDS keeps the copies as references to its partition, and
# the product's assembled GDS, built from those two files, must equal the top's routed GDS cell
# by cell. MANIFEST is written last, so a hand-off without one is incomplete.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS ?= das_band das_top das_band_4k das_top_4k
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The build folder and sign-off run of each level in the hand-off, and the constraints that it keeps
HANDOFF_SOURCE_das_band := das_band
HANDOFF_SOURCE_das_top := das_top
HANDOFF_SOURCE_das_band_4k := das_band_4k
HANDOFF_SOURCE_das_top_4k := das_top_4k
export $(addprefix HANDOFF_SOURCE_,$(HANDOFF_LEVELS)) $(addprefix LAYOUT_SDC_,$(HANDOFF_LEVELS))
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SOURCE_$(level)))
SIGNOFF_REPORTS := $(foreach source,$(HANDOFF_SOURCES),$(BUILD)/signoff/$(source)/report.json)

# Constraints of a level in one mode, with the port delays resolved against its tree.
# The committed SDC needs the sign-off helper and a mode variable, which an integrator lacks.
# Usage: $(call handoff_constraints,LEVEL,MODE,build folder,views script,stage parasitics)
define handoff_constraints
$(BUILD)/$(3)/views/$(1)_$(2).sdc: $(BUILD)/$(3)/final.odb $(call corner_spefs,$(3),$(5)) \
    $(call content,$(4) $(LAYOUT_SDC_$(1)) $(LAYOUT_COMMON))
	$$(call layout_run,$(3),$(4),views_$(2),VIEW=constraints TIMING_MODE=$(2) CORNERS="slow fast" VIEW_PARASITICS=$(5))
endef
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(HANDOFF_SOURCE_$(level))/views/$(level)_$(mode).sdc))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode),$(HANDOFF_SOURCE_$(level)),$(call layout_script,$(level),views),eco))))

# Usage: $(call handoff_entry,file in the hand-off,what it was written from,what it holds)
handoff_entry = printf '%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" >> $(HANDOFF)/sources.tsv

# A product's partition, its top with the copies by reference, and the two assembled
# Usage: $(call handoff_gds,partition,top)
define handoff_gds
cp $(BUILD)/$(HANDOFF_SOURCE_$(1))/final.gds $(HANDOFF)/gds/$(1).gds
$(call handoff_entry,gds/$(1).gds,$(BUILD)/$(HANDOFF_SOURCE_$(1))/final.gds,$(1) with the cell and SRAM layouts)
$(GDS_TOOL) -zz -r flow/common/gds.py -rd form=reference -rd gds=$(BUILD)/$(HANDOFF_SOURCE_$(2))/final.gds -rd top=$(2) \
    -rd blocks=$(1) -rd out=$(HANDOFF)/gds/$(2).gds
$(call handoff_entry,gds/$(2).gds,$(BUILD)/$(HANDOFF_SOURCE_$(2))/final.gds,$(2) with its own cells and SRAMs; the copies reference $(1))
$(GDS_TOOL) -zz -r flow/common/gds.py -rd form=assembled -rd gds="$(HANDOFF)/gds/$(2).gds $(HANDOFF)/gds/$(1).gds" \
    -rd top=$(2) -rd blocks=$(1) -rd compare=$(BUILD)/$(HANDOFF_SOURCE_$(2))/final.gds -rd out=$(HANDOFF)/gds/$(2)_assembled.gds
$(call handoff_entry,gds/$(2)_assembled.gds,gds/$(2).gds and gds/$(1).gds,the block with every cell resolved; equal to $(BUILD)/$(HANDOFF_SOURCE_$(2))/final.gds)
endef

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_final,$(level)) $(call level_views,$(level))) $(HANDOFF_SDC) $(SIGNOFF_REPORTS)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist sdc $(addprefix spef/,$(HANDOFF_LEVELS)))
	for source in $(HANDOFF_SOURCES); do \
	  for layout in final.gds final.def; do \
	    grep -q "$$(sha256sum < $(BUILD)/$$source/$$layout | cut -d' ' -f1)" $(BUILD)/signoff/$$source/report.json \
	      || { echo "$(BUILD)/$$source/$$layout is not the layout that sign-off read"; exit 1; }; \
	  done; \
	done

	$(if $(filter das_top,$(HANDOFF_LEVELS)),$(call handoff_gds,das_band,das_top))
	$(if $(filter das_top_4k,$(HANDOFF_LEVELS)),$(call handoff_gds,das_band_4k,das_top_4k))

	for level in $(HANDOFF_LEVELS); do \
	  eval "source=\$$HANDOFF_SOURCE_$$level sdc=\$$LAYOUT_SDC_$$level"; \
	  cp $(BUILD)/$$source/views/$$level.lef $(HANDOFF)/lef/ || exit 1; \
	  $(call handoff_entry,lef/$$level.lef,$(BUILD)/$$source/views/$$level.lef,abstract of final.odb: pins and every used layer closed); \
	  for corner in slow typ fast; do \
	    cp $(BUILD)/$$source/views/$${level}_$$corner.lib $(HANDOFF)/lib/ || exit 1; \
	    $(call handoff_entry,lib/$${level}_$$corner.lib,$(BUILD)/$$source/views/$${level}_$$corner.lib,timing view of final.odb with the $$corner corner alone loaded and no driving cell); \
	  done; \
	  cp $(BUILD)/$$source/final.v $(HANDOFF)/netlist/$$level.v || exit 1; \
	  $(call handoff_entry,netlist/$$level.v,$(BUILD)/$$source/final.v,final netlist without fill cells); \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/$$source/parasitics/$$corner.spef $(HANDOFF)/spef/$$level/ || exit 1; \
	    $(call handoff_entry,spef/$$level/$$corner.spef,$(BUILD)/signoff/$$source/parasitics/$$corner.spef,parasitics that sign-off extracted); \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(BUILD)/$$source/views/$${level}_$$mode.sdc $(HANDOFF)/sdc/ || exit 1; \
	    $(call handoff_entry,sdc/$${level}_$$mode.sdc,$(BUILD)/$$source/views/$${level}_$$mode.sdc,$$sdc in mode $$mode with every value resolved (ns and pF) on final.odb at the slow and fast corners); \
	  done; \
	done

	{ printf 'Iowa-DAS hand-off views, written by make handoff at commit %s%s\n' "$$(git rev-parse --short HEAD)" \
	    "$$(git diff --quiet HEAD -- . || echo ', with local changes')"; \
	  for level in $(HANDOFF_LEVELS); do \
	    eval "source=\$$HANDOFF_SOURCE_$$level"; \
	    printf '%s (%s): SIGNOFF %s\n' $$level $$source "$$(grep -o -m1 '"verdict": *"[A-Z]*"' $(BUILD)/signoff/$$source/report.json | cut -d'"' -f4)"; \
	  done; \
	  printf 'Masks: %s\n' "$(addprefix gds/,$(addsuffix .gds,$(HANDOFF_LEVELS)))"; \
	  echo; \
	  while IFS='	' read -r file source content; do \
	    printf '%s  sha256 %s\n    %s\n    from %s\n' "$$file" "$$(sha256sum < $(HANDOFF)/$$file | cut -c1-16)" "$$content" "$$source"; \
	  done < $(HANDOFF)/sources.tsv; } > $(HANDOFF)/MANIFEST.part
	listed=$$(wc -l < $(HANDOFF)/sources.tsv); found=$$(find $(HANDOFF) -mindepth 2 -type f | wc -l); \
	  test $$listed -eq $$found || { echo "$$found files in $(HANDOFF), $$listed in its manifest"; exit 1; }
	rm $(HANDOFF)/sources.tsv
	mv $(HANDOFF)/MANIFEST.part $(HANDOFF)/MANIFEST
	@echo "$(HANDOFF): $$(grep -c '  sha256 ' $(HANDOFF)/MANIFEST) files; $$(sed -n 2,$(words x x $(HANDOFF_LEVELS))p $(HANDOFF)/MANIFEST | tr '\n' ' ')"

# Scan shift through every chain of a product's final netlists, into build/scan_shift/LEVEL. The
# cells are simulated by models written from the slow Liberty, without delays.
SCAN_MODELS := $(BUILD)/scan_shift/cells.v
$(SCAN_MODELS): $(call content,tools/tools.mk)
	mkdir -p $(@D)
	$(call cell_models,$@,$(STDCELL_SLOW))
	test -s $@ || { echo "no cell models in $@: tools/tools.mk gives cell_models"; exit 1; }

# Flat timing of a product's top with the four copies of its partition, each level with the
# parasitics that the sign-off command extracted, in both modes at the slow, typical and fast
# corners, into build/flat_timing (build/flat_timing_4k)
define product_netlist_checks
scan-shift$(1): $(SCAN_MODELS) $(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v
	$(call product_env,$(2)) CELL_MODELS=$$(abspath $(SCAN_MODELS)) tests/scan_shift/run.sh

flat-timing$(1): $(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v
	$(call product_env,$(2)) FLAT_BUILD=$$(abspath $(BUILD)/flat_timing$(subst -,_,$(1))) PNR="$$(PNR)" \
	    CLOCK_ARRIVAL_TCL=$$(CLOCK_ARRIVAL_TCL) tests/flat_timing/run.sh
endef
$(call for_products,product_netlist_checks)
