SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis: tools/synth.tcl reads the design and libraries from the environment
synth_run = SYNTH_OUT=$(1) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# reference for the equivalence check: the rtl as word-level cells, scan outputs removed
synth_reference = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) -G LANES=$(LANES) \
	$(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) --blackbox $(MACRO_CELL) \
	--remove-port scan_out --threads $(THREADS) -o $(1) $(RTL_FILES) > $(dir $(1))ref.log 2>&1 \
	|| { tail -20 $(dir $(1))ref.log; exit 1; }

# layout: each flow script runs in a fresh session and exits non-zero on a failed check
# a runaway session is stopped at PNR_MEMORY_KB rather than let it take the shared machine
PNR_MEMORY_KB ?= 16000000
pnr_run = ulimit -v $(PNR_MEMORY_KB) && $(PNR_TOOL) -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }

# equivalence: the job file is written by tools/equiv_job.sh
equiv_job = sh tools/equiv_job.sh $(1) $(SLOW_LIBS) $(MACRO_LIB) > $(2)
equiv_run = cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	|| { tail -30 equiv.log; exit 1; }

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version

# a metal-only change mapped onto the spare cells' masters alone: every other cell of their libraries is
# dont_use, and DFFHQNx1 stands in for the spare scan flop, whose scan pins stay on their chain.
# $(1) folder, $(2) source, $(3) the spare masters, $(4) top
SPARE_FLOP_STAND_IN := DFFHQNx1_ASAP7_75t_L
spare_libs = $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SLOW_LIBS))
spare_lib_cells = $(shell zcat -f $(spare_libs) | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}\s*).*/\1/p')
spare_map_run = $(SYNTH_TOOL) --top $(4) $(foreach lib,$(spare_libs),--lib $(lib)) --threads $(THREADS) \
	$(foreach cell,$(filter-out $(3) $(SPARE_FLOP_STAND_IN),$(spare_lib_cells)),--dont-use $(cell)) --same-polarity \
	-o $(1)/mapped.v $(2) > $(1)/map.log 2>&1 || { tail -20 $(1)/map.log; exit 1; }
