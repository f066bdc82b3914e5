# TOOLS
# Runs repeat only at a fixed thread count.
THREADS := 4
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version)

# SYNTHESIS
# $(call synthesize,top,sources,constraints,reset,folder,log)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_RESET=$(4) SYNTH_OUT=$(5) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(LIB_FILES)" SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synth.tcl > $(6) 2>&1

# LAYOUT
# $(call layout,script,log)
layout = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan outputs leave the reference and a copy of the
# netlist, and scan_en is held low.
# $(call equivalence,top,sources,netlist,stages,folder)
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
  $(SYNTHESIS) ref --top $(1) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
    --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 && \
  tclsh tools/equivalence_job.tcl $(1) $(3) $(4) $(5) $(THREADS) $(LIB_FILES) && \
  cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1

# SIMULATION
# The four-state simulator; the bench also runs in Verilator, as sign-off does.
SIMULATOR := poppy sim
export SIMULATOR
