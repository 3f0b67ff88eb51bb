# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesize level $(1) into build/$(1), or into folder $(2) where given
run_synthesis = $(SYNTH) tools/synth.tcl $(1) $(or $(2),build/$(1)) $(THREADS) $(QUOTIENT_WIDTH) 2>&1 | tee $(or $(2),build/$(1))/synth.log

# Run layout stage $(2) of level $(1); $(3) adds environment words, $(4) names the log
run_layout = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(3) $(PNR) -exit flow/lib/$(2).tcl 2>&1 | tee build/$(1)/$(4).log

# Prove the synthesized netlist of level $(1) equal to its RTL
run_equivalence = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv_job.sh $(1) $(THREADS) $(QUOTIENT_WIDTH) $(EQUIV_BUDGET)

# Prove the RTL of level $(1) equal to release 2.1's, which the script rebuilds from the repository's history
run_rtl_equivalence = LEVEL=$(1) QUOTIENT_WIDTH=$(QUOTIENT_WIDTH) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	tools/equiv_rtl.sh build/eq_rtl_$(1) $(THREADS) $(EQUIV_BUDGET)

# Run script $(2) on level $(1) in the layout tool; $(3) adds environment words, $(4) names the log
run_layout_script = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(3) $(PNR) -exit $(2) 2>&1 | tee build/$(1)/$(4).log

# Run script $(2) on level $(1) in the layout tool with its log at path $(4), outside build/$(1); $(3) adds environment words
run_layout_script_log = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(3) $(PNR) -exit $(2) 2>&1 | tee $(4)

# Simulate file list $(1) with top $(2) in four states, cells without timing, into log $(3)
run_check_simulation = $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(1) --top $(2) 2>&1 | tee $(3)

# Run script $(4) of level $(1) in the layout tool on build folder $(2); $(3) adds environment words, $(5) names the log
run_check_script = LEVEL=$(1) BUILD=$(2) THREADS=$(CHECK_THREADS) $(3) $(PNR) -exit $(4) 2>&1 | tee $(5)

# Run the testbench of file list $(1) with top $(2) and timescale $(3), plusargs $(4), into log $(5), for at most $(6) seconds
run_bench_simulation = timeout $(6) $(SIM) sim -nospecify --threads $(CHECK_THREADS) --timescale $(3) -f $(1) --top $(2) $(4) > $(5) 2>&1


# Prove RTL folder $(3) equal to RTL folder $(2) at level $(1), working in $(4); $(5) adds environment words
run_pair_equivalence = LEVEL=$(1) THREADS=$(THREADS) BUDGET=$(EQUIV_BUDGET) QUOTIENT_WIDTH=$(QUOTIENT_WIDTH) \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(5) tools/equiv_pair.sh $(4) $(2) $(3)
# Synthesize level $(1) from the RTL folder $(2) (a patched copy) into folder $(3)
run_eco_synthesis = mkdir -p $(3) && RTL_DIR=$(2) $(SYNTH) tools/synth.tcl $(1) $(3) $(THREADS) $(QUOTIENT_WIDTH) 2>&1 | tee $(3)/synth.log
