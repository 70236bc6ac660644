# ============================================================================
# boundary.mk : boundary-to-first-cell latency on the probed testbench
# ============================================================================

.PHONY: bench-boundary bench-boundary-bad bench-laps-bad

BOUNDARY       := $(BUILD)/boundary
BOUNDARY_BENCH := $(BOUNDARY)/obj/bench
BOUNDARY_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BOUNDARY_RUNS   = $(shell $(PYTHON) scripts/bench_runs.py design.json signoff/cqf_top.toml)
BOUNDARY_ARGS  := +verilator+seed+1 +period_ns=1.111

# The same sources and runs as the sign-off bench, with the project's clock
# gate model in place of the kit's cell. The design's assertions are
# compiled in here, since the sign-off bench leaves them out.
$(BOUNDARY_BENCH): design.json $(TOP_RTL) $(BOUNDARY_FILES) tb/boundary/cqf_boundary_tb.sv tb/xcheck/icg_model.v
	@mkdir -p $(BOUNDARY)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --build-jobs 3 --top-module cqf_boundary_tb \
	  --Mdir $(BOUNDARY)/obj -o bench tb/xcheck/icg_model.v $(TOP_RTL) $(BOUNDARY_FILES) \
	  tb/boundary/cqf_boundary_tb.sv > $(BOUNDARY)/build.log 2>&1 || (tail -n 20 $(BOUNDARY)/build.log; exit 1)

# Every run of the bench must pass with the boundaries measured. A run
# without the summary line has not measured anything, and fails.
bench-boundary: $(BOUNDARY_BENCH)
	@case " $(BOUNDARY_RUNS) " in *" +test=boundary "*) ;; *) echo "FAIL design.json lists no boundary run"; exit 1;; esac; \
	status=0; \
	for args in $(BOUNDARY_RUNS); do \
	  run=$${args#+test=}; \
	  log=$(BOUNDARY)/$$run.log; \
	  timeout 120 $(BOUNDARY_BENCH) $(BOUNDARY_ARGS) $$args > $$log 2>&1; \
	  summary=$$(grep -h '^boundary latency:' $$log); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && [ -n "$$summary" ]; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$run: $${summary:-no boundary summary} $$(grep -h '^FIGURE boundary_cycles' $$log)"; \
	done; \
	exit $$status

# The boundary run with its limit lowered to 7 core cycles must fail on it
bench-boundary-bad: $(BOUNDARY_BENCH)
	timeout 120 $(BOUNDARY_BENCH) $(BOUNDARY_ARGS) +test=boundary_bad > $(BOUNDARY)/boundary_bad.log 2>&1
	grep -h '^FIGURE boundary_cycles\|^BENCH' $(BOUNDARY)/boundary_bad.log
	grep -q '^BENCH FAIL .* first: port 0: bin draining at [0-9]* ns in the transmit FIFO 8 core cycles after its boundary, limit 7$$' \
	  $(BOUNDARY)/boundary_bad.log

# Run reset_laps on the bench built with the reset of the free lists' pop
# pointers removed (pop_base in top_bufmgr) must fail on a frame's length
# or contents. The pops then go on after a core reset from where the
# traffic before it left them, while the pushes start again at entry 0, so
# a list within that distance of empty hands out cells still in use.
LAPS_BAD       := $(BUILD)/boundary_laps_bad
LAPS_BAD_BENCH := $(LAPS_BAD)/obj/bench
LAPS_BAD_COPY  := $(LAPS_BAD)/top_bufmgr.sv

$(LAPS_BAD_BENCH): design.json $(TOP_RTL) $(BOUNDARY_FILES) tb/boundary/cqf_boundary_tb.sv tb/xcheck/icg_model.v \
  tests/cases/xcheck_bad/drop_reset.py
	@mkdir -p $(LAPS_BAD)
	$(PYTHON) tests/cases/xcheck_bad/drop_reset.py rtl/top_bufmgr.sv pop_base $(LAPS_BAD_COPY)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --build-jobs 3 --top-module cqf_boundary_tb \
	  --Mdir $(LAPS_BAD)/obj -o bench tb/xcheck/icg_model.v $(patsubst rtl/top_bufmgr.sv,$(LAPS_BAD_COPY),$(TOP_RTL)) \
	  $(BOUNDARY_FILES) tb/boundary/cqf_boundary_tb.sv > $(LAPS_BAD)/build.log 2>&1 || (tail -n 20 $(LAPS_BAD)/build.log; exit 1)

bench-laps-bad: $(LAPS_BAD_BENCH)
	timeout 120 $(LAPS_BAD_BENCH) $(BOUNDARY_ARGS) +test=reset_laps > $(LAPS_BAD)/reset_laps.log 2>&1
	grep -h '^BENCH' $(LAPS_BAD)/reset_laps.log
	grep -q '^BENCH FAIL [0-9]* errors, first: frame [0-9]* on port [0-7] \(has [0-9]* bytes, sent [0-9]*\|differs at byte [0-9]*\)$$' \
	  $(LAPS_BAD)/reset_laps.log
