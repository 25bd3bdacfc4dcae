MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_CPUS := 0-3
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

MODEL_RUNS := link_traffic link_restart link_progress link_loss pipeline
MODEL_CEX := cex_quiet cex_init_answer cex_run_init cex_abort_credit cex_resume cex_timeout_hold cex_nack_cover

link_traffic_SRC := protocol/sfb_link.m
link_traffic_SET := RESETS=0 FRAMES=3 SEQ_START=2 CHECK_PROGRESS=false
link_restart_SRC := protocol/sfb_link.m
link_restart_SET := FRAMES=2 CHECK_PROGRESS=false
link_progress_SRC := protocol/sfb_link.m
link_progress_SET := FRAMES=1
link_loss_SRC := protocol/sfb_link.m
link_loss_SET := FRAMES=2 RESETS=0
pipeline_SRC := protocol/sfb_tx_pipeline.m
pipeline_SET :=

# each switch puts back one rule as the specification words it
cex_quiet_SRC := protocol/sfb_link.m
cex_quiet_SET := FRAMES=1 CHECK_PROGRESS=false FIX_QUIET=false
cex_quiet_EXPECT := before a restart
cex_init_answer_SRC := protocol/sfb_link.m
cex_init_answer_SET := FRAMES=1 CHECK_PROGRESS=false FIX_INIT_ANSWER=false
cex_init_answer_EXPECT := before a restart
cex_run_init_SRC := protocol/sfb_link.m
cex_run_init_SET := FRAMES=1 FIX_RUN_INIT=false
cex_run_init_EXPECT := "work drains" violated
cex_abort_credit_SRC := protocol/sfb_link.m
cex_abort_credit_SET := FRAMES=2 RESETS=0 FIX_ABORT_CREDIT=false
cex_abort_credit_EXPECT := "work drains" violated
cex_resume_SRC := protocol/sfb_tx_pipeline.m
cex_resume_SET := FIX_RESUME=false
cex_resume_EXPECT := lost its sequence number
cex_timeout_hold_SRC := protocol/sfb_tx_pipeline.m
cex_timeout_hold_SET := FIX_TIMEOUT_HOLD=false
cex_timeout_hold_EXPECT := retry latency above bound
cex_nack_cover_SRC := protocol/sfb_tx_pipeline.m
cex_nack_cover_SET := FIX_NACK_COVER=false
cex_nack_cover_EXPECT := retry latency above bound

model_sed = $(foreach s,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(s)))\) : [a-z0-9]*;/\1 : $(word 2,$(subst =, ,$(s)));/')

$(MODEL_DIR)/%.m: $(MODEL_DIR)/.dir protocol/sfb_link.m protocol/sfb_tx_pipeline.m
	sed -e '' $(call model_sed,$($*_SET)) $($*_SRC) > $@
	for s in $($*_SET); do grep -q "^  $${s%%=*} : $${s#*=};" $@ || { echo "$@: $$s not applied"; exit 1; }; done

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/.dir:
	mkdir -p $(MODEL_DIR)
	touch $@

# a run passes only when the verifier finishes clean inside the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	/usr/bin/time -f 'wall %e s, peak %M kB' timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 30 $(MODEL_DIR)/$*.log; echo "model $* FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A3 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 2 > $@
	tail -n 1 $(MODEL_DIR)/$*.log >> $@
	cat $@

# a counterexample run passes when the verifier finds the expected error
$(MODEL_DIR)/%.found: $(MODEL_DIR)/%.bin
	-timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q '$($*_EXPECT)' $(MODEL_DIR)/$*.log || { echo "model $* did not reproduce"; exit 1; }
	grep -m1 '$($*_EXPECT)' $(MODEL_DIR)/$*.log > $@
	cat $@

.PHONY: model model-cex
model: $(foreach r,$(MODEL_RUNS),$(MODEL_DIR)/$(r).pass)

model-cex: $(foreach r,$(MODEL_CEX),$(MODEL_DIR)/$(r).found)

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
