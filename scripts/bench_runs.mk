# Every bench run of release 1.4's function, for the checks that bind into the RTL
# A run is named after its bench and test, and a seed follows the test after a second dot.
bench_tests_drq_tb = workload hazards credits close groups resets apb random.1 random.2 random.3 relu clip
bench_tests_drq_relu_cases_tb = arithmetic switch resets
bench_tests_drq_blocks_tb = skid stalls
BENCH_RUN_BENCHES = drq_tb drq_relu_cases_tb drq_blocks_tb
BENCH_RUNS = $(foreach bench,$(BENCH_RUN_BENCHES),$(addprefix $(bench).,$(bench_tests_$(bench))))

# Bench file of a bench ($(1)) in a copy of the sources ($(2)), a field of a run's name, and its plusargs
bench_run_file = $(if $(filter drq_tb,$(1)),$(2)/tb/drq_tb.sv,$(2)/tests/bench/$(1).sv)
bench_run_field = $(word $(2),$(subst ., ,$(1)))
bench_run_plusargs = +test=$(call bench_run_field,$(1),2) $(if $(call bench_run_field,$(1),3),+seed=$(call bench_run_field,$(1),3))
