# ============================================================================
# bench_port.mk : the partition's own testbench
# ============================================================================

.PHONY: bench-port bench-port-bad

PORT_BENCH      := $(BUILD)/bench_port
PORT_BENCH_BIN  := $(PORT_BENCH)/obj/bench
PORT_BENCH_RUNS := tag_edge budget_span budget_parity budget_pause

# The partition's sources with the project's clock gate model and the
# design's assertions, as for the boundary bench
$(PORT_BENCH_BIN): $(PORT_JSON) $(PORT_RTL) tb/port/cqf_port_tb.sv tb/xcheck/icg_model.v
	@mkdir -p $(PORT_BENCH)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --build-jobs 3 --top-module cqf_port_tb \
	  --Mdir $(PORT_BENCH)/obj -o bench tb/xcheck/icg_model.v $(PORT_RTL) tb/port/cqf_port_tb.sv \
	  > $(PORT_BENCH)/build.log 2>&1 || (tail -n 20 $(PORT_BENCH)/build.log; exit 1)

# Every run must exit cleanly on BENCH PASS. A crash, a time-out or a run
# that prints no verdict fails.
bench-port: $(PORT_BENCH_BIN)
	@status=0; \
	for run in $(PORT_BENCH_RUNS); do \
	  log=$(PORT_BENCH)/$$run.log; \
	  timeout 120 $(PORT_BENCH_BIN) +test=$$run > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -h '^BENCH ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else echo "FAIL $$run: $${verdict:-no verdict}, exit $$code"; status=1; fi; \
	done; \
	exit $$status

# The budget_span run expecting four received frames must fail on that count
bench-port-bad: $(PORT_BENCH_BIN)
	timeout 120 $(PORT_BENCH_BIN) +test=budget_span_bad > $(PORT_BENCH)/budget_span_bad.log 2>&1 || true
	grep -h '^BENCH' $(PORT_BENCH)/budget_span_bad.log
	grep -q '^BENCH FAIL' $(PORT_BENCH)/budget_span_bad.log
	grep -q 'ERROR address 010 reads 3, expected 4$$' $(PORT_BENCH)/budget_span_bad.log
