# Testbench runs of design.json, built as sign-off builds them and again in the team's simulator

BENCH_OUT := build/tb
BENCH_TOP := gypsum_qm_tb
BENCH_PERIOD := +period_ns=1.25
BENCH_MODELS := $(wildcard rtl/macro_models/*.sv)
BENCH_SOURCES := $(shell echo 'package require json; set d [json::json2dict [read [open design.json]]]; puts [concat [dict get $$d files] [dict get $$d bench files]]' | tclsh)
BENCH_RUNS_TCL := package require json; foreach run [dict get [json::json2dict [read [open design.json]]] bench plusargs] { puts $$run }

.PHONY: bench bench-build bench-verilator bench-sim bench-ring-die-id bench-misses

bench: bench-verilator bench-sim bench-ring-die-id

$(BENCH_OUT)/verilator/obj/bench: $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	rm -rf $(BENCH_OUT)/verilator && mkdir -p $(BENCH_OUT)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir $(BENCH_OUT)/verilator/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_OUT)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(BENCH_OUT)/verilator/build.log; exit 1; }

bench-build: $(BENCH_OUT)/verilator/obj/bench

# Each run must end with BENCH PASS; the figures of the workload are printed.
bench-verilator: $(BENCH_OUT)/verilator/obj/bench
	@rm -f $(BENCH_OUT)/verilator/failed; echo '$(BENCH_RUNS_TCL)' | tclsh | while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	  log=$(BENCH_OUT)/verilator/run.$$name.log; \
	  $< +verilator+seed+1 $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  grep "^FIGURE" $$log; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "verilator $$args: $${verdict:-no verdict} ($$(grep -o 'walltime [0-9.]* s' $$log))"; \
	  case "$$verdict" in "BENCH PASS") ;; *) echo "  see $$log"; touch $(BENCH_OUT)/verilator/failed;; esac; \
	done; test ! -e $(BENCH_OUT)/verilator/failed || { rm -f $(BENCH_OUT)/verilator/failed; exit 1; }

bench-sim:
	@mkdir -p $(BENCH_OUT)/sim
	@printf '%s\n' $(abspath $(BENCH_MODELS) $(BENCH_SOURCES)) > $(BENCH_OUT)/sim/files.f
	@rm -f $(BENCH_OUT)/sim/failed; echo '$(BENCH_RUNS_TCL)' | tclsh | while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	  log=$(BENCH_OUT)/sim/run.$$name.log; \
	  $(call simulate,$(BENCH_OUT)/sim/files.f,$(BENCH_TOP)) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "simulator $$args: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) echo "  see $$log"; touch $(BENCH_OUT)/sim/failed;; esac; \
	done; test ! -e $(BENCH_OUT)/sim/failed || { rm -f $(BENCH_OUT)/sim/failed; exit 1; }

# Unit bench of the ring node, whose die id check needs a forced synchronizer output that the top-level bench may not reach
RING_BENCH_OUT := $(BENCH_OUT)/ring_die_id

bench-ring-die-id:
	@mkdir -p $(RING_BENCH_OUT)
	@printf '%s\n' $(abspath $(BENCH_MODELS) $(RTL_FILES) tb/qm_ring_die_id_tb.sv) > $(RING_BENCH_OUT)/files.f
	@$(call simulate,$(RING_BENCH_OUT)/files.f,qm_ring_die_id_tb) > $(RING_BENCH_OUT)/run.log 2>&1; status=$$?; \
	  grep -E "^TEST|BENCH (PASS|FAIL)" $(RING_BENCH_OUT)/run.log; \
	  test $$status -eq 0 && tail -1 $(RING_BENCH_OUT)/run.log | grep -q "^BENCH PASS" \
	  || { echo "ring die id bench failed, see $(RING_BENCH_OUT)/run.log"; exit 1; }

# Listed misses: runs of the bench that fail on the present RTL and stay out of the sign-off runs until the
# RTL is mended (signoff/pending names each). The target fails when a miss passes, so that its listing is
# removed, and when a run gives no verdict. No run is listed at present.
BENCH_MISSES :=
bench-misses: $(BENCH_OUT)/verilator/obj/bench
	@test -n "$(strip $(BENCH_MISSES))" || echo "no listed misses"
	@for args in $(foreach miss,$(BENCH_MISSES),"$(subst :, ,$(miss))"); do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	  log=$(BENCH_OUT)/verilator/miss.$$name.log; \
	  $< +verilator+seed+1 $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  grep "BENCH FAIL" $$log | head -5; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  case "$$verdict" in \
	    "BENCH FAIL"*) echo "miss $$args: still fails, as listed";; \
	    "BENCH PASS") echo "miss $$args: passes, so its listing must go"; exit 1;; \
	    *) echo "miss $$args: no verdict, see $$log"; exit 1;; \
	  esac; \
	done
