# Tools and their options; the Makefile and flow/layout.mk name them only through these

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Every run is pinned to eight threads, which the signed-off layouts were made with
THREADS := 8

# Synthesis
# Usage: $(call synthesize,top,output folder,RTL files,extra words), writing synth.v,
# cells.txt, reports and the stages that guide equivalence into the folder. Port delays
# come from the sign-off helper, which the constraints source from its own folder.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_WORDS = threads=$(THREADS) effort=$(SYNTH_EFFORT) sdc_dirs=$(dir $(CLOCK_ARRIVAL_TCL)) \
    "libs=$(SYNTH_LIBS)" "lefs=$(SYNTH_LEFS)"
define synthesize
mkdir -p $(2)
TIMING_MODE=func CLOCK_ARRIVAL_TCL=$(CLOCK_ARRIVAL_TCL) $(SYNTH) $(SYNTH_SCRIPT) top=$(1) "files=$(3)" \
    sdc=constraints/$(1).sdc out=$(2) $(SYNTH_WORDS) $(4) > $(2)/synth.log 2>&1 \
    || { tail -n 30 $(2)/synth.log; exit 1; }
grep -h 'FLOW-040' $(2)/synth.log
endef

# Timing ECO: options of laypnr's own repair_timing, which flow/common/eco.tcl appends.
# -hold_missed_only stops hold repair at the margin, and -skip_cell_moves keeps the
# clock tree and the cells that are not repaired where they stand. Without both, the
# tightened das_band of run eco_timing_2 got 88 hold buffers instead of 8 and lost
# 0.1 ns of shift setup.
PNR_ECO_REPAIR := -hold_missed_only -skip_cell_moves

# Simulation: the scripts in tests/ call $(SIM_RUN) $(SIM_TOP) TOP $(SIM_ARGS) FILES.f +plusargs
SIM_RUN := $(SIM) sim
SIM_TOP := --top
SIM_ARGS := --threads $(THREADS) --build-threads $(THREADS) -f
export SIM_RUN SIM_TOP SIM_ARGS

# Simulation with delays: $(SIM_SDF_ARGS)SCOPE=FILE annotates typical values, and $(SIM_TCHK_ARGS) FILE
# reports timing-check violations without acting on them, a header line and then one a line, with its
# time in ps first
SIM_SDF_ARGS := -sdf_mtm typ -sdf typ:
SIM_TCHK_ARGS := -tchk_report
export SIM_SDF_ARGS SIM_TCHK_ARGS

# Cell models without delays, written from Liberty, for netlist simulation
# Usage: $(call cell_models,output file,Liberty files)
define cell_models
$(SYNTH) models $(addprefix --lib ,$(2)) -o $(1) > $(1).log 2>&1 || { cat $(1).log; exit 1; }
endef

# Equivalence of a laid-out netlist with the RTL
# Usage: $(call equivalence,LEVEL,netlist,RTL files,outputs that the flow adds or rewires,
# hardened blocks). eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the resolved folder with its inputs one level below. Scan outputs are
# taken off both designs, scan_en is held low by the job, and a hardened block is a box
# compared at its pins. Every level of both products takes the one job, eqcheck/level.yaml,
# with its own top.
EQCHECK_WALL := 1200
equivalence = $(call equivalence_in,$(1),$(BUILD)/$(1)/equiv,$(2),$(3),$(4),$(5),$(BUILD)/$(1)/stages)

# The same in a folder of its own, with the synthesis stages of another run
# Usage: $(call equivalence_in,TOP,folder,netlist,RTL files,outputs,blocks,stages folder)
define equivalence_in
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(5)) \
    $(addprefix --blackbox ,$(6)) \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) \
    > $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }
python3 tools/eqcheck/drop_outputs.py $(3) $(5) > $(2)/in/net.v
cp -r $(7) $(2)/in/stages
sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@TOP@|$(1)|' tools/eqcheck/level.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -n 40 eqcheck.log; exit 1; }
tail -n 5 $(2)/eqcheck.log
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Equivalence of one unit of das_band with release 1.1's RTL of it
# Usage: $(call unit_equivalence,UNIT,parameters that das_band gives it)
define unit_equivalence
SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" THREADS=$(THREADS) \
    tools/eqcheck/unit_equiv.sh $(1) $(2)
endef

# Power from a part of a dump: the power session's options of read_vcd that bound the window, each
# followed by a time in the dump's own steps
VCD_BEGIN_OPTION := -begin_time
VCD_END_OPTION := -end_time
export VCD_BEGIN_OPTION VCD_END_OPTION
