# Locked testbench of the 1.2 GHz grade

# The bench runs tclk at the grade's 0.833 ns, in the time scale that the
# grade's design files give it, 1 ns with a precision of 100 fs: at its own
# precision of 1 ps the half period rounds to 417 ps, tclk runs at 834 ps,
# and one trst_n fall of reset_apb lands on the falling edge at which the
# bench samples upd_ready, a race of one time step that the design's
# asynchronous clear loses. misses.tsv lists the tests that must fail, each
# at its period, where it must fail exactly so; it lists none.
GRADE_1G2_BENCH_PERIOD_NS := 0.833
GRADE_1G2_BENCH := $(GRADE_1G2_CHECKS)/bench
GRADE_1G2_BENCH_NETLISTS := $(GRADE_1G2_BUILD)/umber_srr/final.v $(GRADE_1G2_BUILD)/srr_pipe/final.v
grade_1g2_bench = BENCH_SIMULATOR=$(NETLIST_SIMULATOR) BENCH_DESIGN=$(GRADE_1G2_BUILD)/designs/srr_pipe.json \
	BENCH_PERIOD_NS=$(GRADE_1G2_BENCH_PERIOD_NS) BENCH_MISSES=$(GRADE_1G2)/bench/misses.tsv CELL_MODELS="$(CELL_MODELS)" \
	MEMORY_MODELS="$(addprefix $(MBIST_SOURCES)/models/,fakeregfile_128x64.v fakeram_256x128.v)" \
	BENCH_SOURCES="$(addprefix $(MBIST_SOURCES)/tb/,srr_ref_pkg.sv umber_srr_tb.sv)" BENCH_NETLISTS="$(1)" \
	$(GRADE_1G2)/bench/bench.sh $(2) $(3)

.PHONY: grade-1g2-bench grade-1g2-bench-rtl grade-1g2-bench-case

# every test on the patched RTL and on the grade's final netlists, the top's
# with the pipe's in each pipe, and the listed misses on the RTL
grade-1g2-bench:
	@$(call grade_1g2_bench,$(GRADE_1G2_BENCH_NETLISTS),$(GRADE_1G2_BENCH),rtl netlist misses)

# the RTL alone, with the listed misses, for CI
grade-1g2-bench-rtl:
	@$(call grade_1g2_bench,,$(GRADE_1G2_BENCH)/rtl-only,rtl misses)

# the netlists with the pipe's qout_valid flop never reset, which must fail
$(GRADE_1G2_BENCH)/cases/srr_pipe.reset.v: $(GRADE_1G2_BUILD)/srr_pipe/final.odb tests/cases/netlist_fault.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/netlist_fault.tcl reset $(GRADE_1G2_BUILD)/srr_pipe/final.v $@

grade-1g2-bench-case: $(GRADE_1G2_BENCH)/cases/srr_pipe.reset.v
	@$(call grade_1g2_bench,$(GRADE_1G2_BUILD)/umber_srr/final.v $<,$(GRADE_1G2_BENCH)/case,case)
