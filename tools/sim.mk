# testbench in the simulator and in Verilator

TB_BUILD := build/tb
TB_TOP := jurmala_shp_tb
TB_RUNS := workload single frames ingress resync resets model return_fifo take_wait quanta turn_end reset_skew
TB_RUNS_64 := workload single frames ingress resync model
# runs of open points (specification, section Open points), left out of sign-off's bench
TB_RUNS_OPEN := bank_burst promotion_stream lookahead_rounds posted_backlog
TB_SEED ?= 1
TB_PERIOD := 1.2214
TB_THREADS := 4
TB_SOURCES = $(wildcard $(SOURCE_DIR)/rtl/sram/*.sv) \
	$(addprefix $(SOURCE_DIR)/,$(shell cat $(SOURCE_DIR)/rtl/files.f $(SOURCE_DIR)/tb/files.f 2>/dev/null))
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TB_POPPY = poppy sim --threads $(TB_THREADS) --timescale 1ns/1ps -I $(SOURCE_DIR)/tb --cache $(TB_BUILD)/poppy_cache -v $(TB_CELLS)

# a run passes when its last verdict line is BENCH PASS
# Verilator prints its own report after the bench's verdict, so the log's last line is not the verdict.
define tb_verdict
grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && echo "$(2): pass" || { echo "$(2): FAIL ($(1))"; exit 1; }
endef

.PHONY: bench bench-verilator bench-64 bench-random-reset bench-bad bench-stores-bad bench-return-fill bench-open \
	bench-promotions

bench: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@status=0; for run in $(TB_RUNS); do \
	  $(TB_POPPY) --top $(TB_TOP) --seed $(TB_SEED) $(TB_SOURCES) \
	    +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim_$$run.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/sim_$$run.log,$$run) ) || status=1; \
	done; exit $$status

$(TB_BUILD)/verilator/sim: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -I$(SOURCE_DIR)/tb -Mdir $(TB_BUILD)/verilator -o sim $(TB_SOURCES) -v $(TB_CELLS) > $(TB_BUILD)/verilator_build.log 2>&1

bench-verilator: $(TB_BUILD)/verilator/sim
	@status=0; for run in $(TB_RUNS); do \
	  $(TB_BUILD)/verilator/sim +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/verilator_$$run.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/verilator_$$run.log,$$run) ) || status=1; \
	done; exit $$status

# full-size build: a configuration written here sets CONTAINERS of the design under test to 64
bench-64: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@printf 'config $(TB_TOP)_64;\n  design $(TB_TOP);\n  instance $(TB_TOP).dut use #(.CONTAINERS(64));\nendconfig\n' \
	  > $(TB_BUILD)/containers_64.sv
	@status=0; for run in $(TB_RUNS_64); do \
	  $(TB_POPPY) --top $(TB_TOP)_64 --seed $(TB_SEED) $(TB_SOURCES) $(TB_BUILD)/containers_64.sv \
	    +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim64_$$run.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/sim64_$$run.log,$$run) ) || status=1; \
	done; exit $$status

# the design starts from random flop and memory contents, in two states
bench-random-reset: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@status=0; for seed in 1 2 3; do \
	  $(TB_POPPY) --top $(TB_TOP) --seed $$seed --two-state=random:$$seed --two-state-module jurmala_shp \
	    $(TB_SOURCES) +test=resets +seed=$$seed +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim_random_$$seed.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/sim_random_$$seed.log,resets from random state $$seed) ) || status=1; \
	done; exit $$status

# faults put into the bench's view must make its checks fail with the given text
BENCH_INJECTIONS ?= tests/cases/bench_injections.tsv
BENCH_BAD_SOURCES ?=
BENCH_BAD_LOG = $(TB_BUILD)/$(basename $(notdir $(BENCH_INJECTIONS)))

bench-bad: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@status=0; n=0; while IFS='	' read -r args text; do n=$$((n + 1)); \
	  $(TB_POPPY) --top $(TB_TOP) --seed 1 $(TB_SOURCES) $(BENCH_BAD_SOURCES) $$args +period_ns=$(TB_PERIOD) \
	    > $(BENCH_BAD_LOG)_$$n.log 2>&1; \
	  if grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BAD_LOG)_$$n.log | tail -n 1 | grep -qx 'BENCH FAIL' \
	    && grep -qF -- "$$text" $(BENCH_BAD_LOG)_$$n.log; then \
	    echo "$$args: fails with '$$text'"; \
	  else echo "$$args: did not fail with '$$text' ($(BENCH_BAD_LOG)_$$n.log)"; status=1; fi; \
	done < $(BENCH_INJECTIONS); \
	if [ $$n -eq 0 ]; then echo "no faults in $(BENCH_INJECTIONS)"; status=1; fi; exit $$status

# every store check of the bench on a fault forced into its store, with the forces kept out of the sign-off bench
bench-stores-bad:
	@$(MAKE) --no-print-directory bench-bad BENCH_INJECTIONS=tests/cases/store_faults.tsv BENCH_BAD_SOURCES=$(SOURCE_DIR)/tb/shp_store_faults.sv

# the return FIFO run with the fill monitor bound into the queue manager, which the sign-off bench may not reach
bench-return-fill: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@$(TB_POPPY) --top $(TB_TOP) --seed $(TB_SEED) $(TB_SOURCES) $(SOURCE_DIR)/tb/shp_return_fill_monitor.sv \
	  +test=return_fifo +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim_return_fill.log 2>&1; \
	grep 'RESULT return FIFO fill' $(TB_BUILD)/sim_return_fill.log | tail -n 1; \
	$(call tb_verdict,$(TB_BUILD)/sim_return_fill.log,return_fifo)

# the sign-off runs with the promotion monitor bound into the block
bench-promotions: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@status=0; for run in $(TB_RUNS); do \
	  $(TB_POPPY) --top $(TB_TOP) --seed $(TB_SEED) $(TB_SOURCES) $(SOURCE_DIR)/tb/shp_promotion_monitor.sv \
	    +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim_promotions_$$run.log 2>&1; \
	  echo "$$run: $$(grep -h '^RESULT promotion' $(TB_BUILD)/sim_promotions_$$run.log | tr '\n' ' ')"; \
	  ( $(call tb_verdict,$(TB_BUILD)/sim_promotions_$$run.log,$$run) ) || status=1; \
	done; exit $$status

bench-open: $(SOURCE_STAMP)
	@mkdir -p $(TB_BUILD)
	@status=0; for run in $(TB_RUNS_OPEN); do \
	  $(TB_POPPY) --top $(TB_TOP) --seed $(TB_SEED) $(TB_SOURCES) \
	    +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/sim_$$run.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/sim_$$run.log,$$run) ) || status=1; \
	done; exit $$status
