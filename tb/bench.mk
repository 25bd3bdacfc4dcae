# top-level testbench of sfb_bridge on verilator
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 7.142

BENCH_RTL = $(BENCH_ROOT)/rtl/sfb_pkg.sv \
            $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv))) \
            $(sort $(wildcard $(BENCH_ROOT)/rtl/kit/ihp/*.sv))

BENCH_FILES = $(BENCH_ROOT)/model/sfb_ref_model.sv \
              $(BENCH_ROOT)/tb/sfb_bench_pkg.sv \
              $(BENCH_ROOT)/tb/sfb_far_end.sv \
              $(BENCH_ROOT)/tb/sfb_axi_traffic.sv \
              $(BENCH_ROOT)/tb/sfb_axi_memory.sv \
              $(BENCH_ROOT)/tb/sfb_port_checker.sv \
              $(BENCH_ROOT)/tb/sfb_bridge_tb.sv

# kit models stay in the pdk
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT = $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
            $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(BENCH_CELLS)/sg13g2_udp.v \
            $(BENCH_CELLS)/sg13g2_stdcell.v

BENCH_RUNS = workload bursts retry timeout errors credit roles reads qos registers core_reset reg_reset \
             case_dma_read case_ready_echo case_restart_wready case_exclusive case_target_vc case_id_remap \
             case_restart_delay case_first_request case_ltx_hold case_timeout_zero case_reg_write_reset \
             case_reg_read_reset case_double_nack case_control_deadline

BENCH_BINARY = $(BENCH_BUILD)/obj/Vsfb_bridge_tb

BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_THREADS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                  -DFUNCTIONAL --timescale 1ns/1ps --top-module sfb_bridge_tb

# a copy of the rtl with one timeout count too many next to a nack, run on these seeds
BENCH_PLANTED = $(BENCH_BUILD)/timeout_planted
BENCH_PLANTED_RTL = $(subst $(BENCH_ROOT)/rtl/,$(BENCH_PLANTED)/rtl/,$(BENCH_RTL))
BENCH_PLANTED_BINARY = $(BENCH_PLANTED)/obj/Vsfb_bridge_tb
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: bench bench-build bench-timeout-planted bench-blocked-planted bench-flush-planted bench-answered-planted bench-places-planted \
        bench-urgent-planted

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_ROOT)/tb/bench.mk
	@mkdir -p $(BENCH_BUILD)/obj
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_KIT) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# one run per test, from the project root, judged on its last line before the simulator's closing report
bench: $(BENCH_BINARY)
	@cd $(BENCH_ROOT) && passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf "pass  %-12s %6d ms\n" $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf "FAIL  %-12s %6d ms  %s\n" $$run $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# run timeout must pass on every seed and fail on every seed once the planted count is in
bench-timeout-planted: $(BENCH_BINARY)
	rm -rf $(BENCH_PLANTED)
	mkdir -p $(BENCH_PLANTED)/obj
	cp -r $(BENCH_ROOT)/rtl $(BENCH_PLANTED)/rtl
	cd $(BENCH_PLANTED) && patch -p1 --quiet < $(BENCH_ROOT)/tests/cases/timeout_extra_count.patch
	$(BENCH_VERILATOR) -Mdir $(BENCH_PLANTED)/obj $(BENCH_PLANTED_RTL) $(BENCH_KIT) $(BENCH_FILES) > $(BENCH_PLANTED)/build.log 2>&1 \
	  || { tail -40 $(BENCH_PLANTED)/build.log; exit 1; }
	@cd $(BENCH_ROOT) && missed=0; \
	for seed in $(BENCH_SEEDS); do \
	  line="seed $$seed:"; caught=1; \
	  for side in rtl planted; do \
	    if [ $$side = rtl ]; then binary=$(BENCH_BINARY); else binary=$(BENCH_PLANTED_BINARY); fi; \
	    log=$(BENCH_PLANTED)/timeout.$$side.seed$$seed.log; \
	    timeout 120 $$binary +test=timeout +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=fail; fi; \
	    line="$$line $$side $$verdict"; \
	    if [ $$side = rtl ] && [ $$verdict = fail ]; then caught=0; fi; \
	    if [ $$side = planted ] && [ $$verdict = pass ]; then caught=0; fi; \
	  done; \
	  [ $$caught -eq 1 ] || missed=$$((missed + 1)); \
	  echo "$$line  $$(grep -m 1 'BENCH FAIL' $(BENCH_PLANTED)/timeout.planted.seed$$seed.log)"; \
	done; \
	echo "$$missed of $(words $(BENCH_SEEDS)) seeds missed"; \
	[ $$missed -eq 0 ]

# mutants that the sign-off draw once left alive, each in its own copy of the rtl. the run that holds the
# check must pass on the rtl and, on the copy, fail with every message listed, on every seed.
bench-blocked-planted: PLANTED_CASE = blocked_flush_only
bench-blocked-planted: PLANTED_RUN = qos
bench-blocked-planted: PLANTED_MESSAGES = "behind_replies: far .* did not complete"

bench-flush-planted: PLANTED_CASE = flush_error_on_answered
bench-flush-planted: PLANTED_RUN = core_reset
bench-flush-planted: PLANTED_MESSAGES = "restart_waiting: every place waiting: write .* expected SLVERR"

bench-answered-planted: PLANTED_CASE = flush_error_on_every_place
bench-answered-planted: PLANTED_RUN = core_reset
bench-answered-planted: PLANTED_MESSAGES = "restart_waiting: held and answered: write .* answered OKAY before the restart"

bench-places-planted: PLANTED_CASE = write_places_overrun
bench-places-planted: PLANTED_RUN = core_reset
bench-places-planted: PLANTED_MESSAGES = "write_places: .* writes reached the far end with every response held, expected 32" \
                                         "write request on vc .* while an earlier write of that tag awaits its response"

bench-urgent-planted: PLANTED_CASE = urgent_ack_and_answer
bench-urgent-planted: PLANTED_RUN = case_control_deadline
bench-urgent-planted: PLANTED_MESSAGES = "ACK .* owed for a frame that reached lrx at cycle .* not sent" \
                                         "READY answer owed for a READY with answer 0 that reached lrx at cycle .* not sent"

bench-blocked-planted bench-flush-planted bench-answered-planted bench-places-planted bench-urgent-planted: $(BENCH_BINARY)
	rm -rf $(BENCH_BUILD)/$(PLANTED_CASE)
	mkdir -p $(BENCH_BUILD)/$(PLANTED_CASE)/obj
	cp -r $(BENCH_ROOT)/rtl $(BENCH_BUILD)/$(PLANTED_CASE)/rtl
	cd $(BENCH_BUILD)/$(PLANTED_CASE) && patch -p1 --quiet < $(BENCH_ROOT)/tests/cases/$(PLANTED_CASE).patch
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/$(PLANTED_CASE)/obj $(subst $(BENCH_ROOT)/rtl/,$(BENCH_BUILD)/$(PLANTED_CASE)/rtl/,$(BENCH_RTL)) \
	  $(BENCH_KIT) $(BENCH_FILES) > $(BENCH_BUILD)/$(PLANTED_CASE)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/$(PLANTED_CASE)/build.log; exit 1; }
	@cd $(BENCH_ROOT) && missed=0; \
	for seed in $(BENCH_SEEDS); do \
	  line="seed $$seed:"; caught=1; \
	  for side in rtl planted; do \
	    if [ $$side = rtl ]; then binary=$(BENCH_BINARY); else binary=$(BENCH_BUILD)/$(PLANTED_CASE)/obj/Vsfb_bridge_tb; fi; \
	    log=$(BENCH_BUILD)/$(PLANTED_CASE)/$(PLANTED_RUN).$$side.seed$$seed.log; \
	    timeout 120 $$binary +test=$(PLANTED_RUN) +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=fail; fi; \
	    line="$$line $$side $$verdict"; \
	    if [ $$side = rtl ] && [ $$verdict = fail ]; then caught=0; fi; \
	    if [ $$side = planted ] && [ $$verdict = pass ]; then caught=0; fi; \
	  done; \
	  for message in $(PLANTED_MESSAGES); do \
	    if ! grep -q "BENCH FAIL.*$$message" $(BENCH_BUILD)/$(PLANTED_CASE)/$(PLANTED_RUN).planted.seed$$seed.log; then caught=0; line="$$line, no \"$$message\""; fi; \
	  done; \
	  [ $$caught -eq 1 ] || missed=$$((missed + 1)); \
	  echo "$$line"; \
	done; \
	echo "$(PLANTED_CASE): $$missed of $(words $(BENCH_SEEDS)) seeds missed"; \
	[ $$missed -eq 0 ]
