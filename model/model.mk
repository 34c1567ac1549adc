BUILD ?= build

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC      := gcc -O2 -mcx16

# SIZES AND MUTANTS

# A size is a list of NAME=VALUE overrides of the constants at the top of a model.
MODEL_SIZE_USERS    :=
MODEL_SIZE_SUBBANDS := USERS=1 SUBBANDS=2
MODEL_SIZE_SMALL    := USERS=1 SUBBANDS=1 ENTRIES=2 RECORDS=3
MODEL_SIZE_ONE_USER := USERS=1

# Code mutants, each a sed command that replaces one line of a model.
MODEL_NO_DEFER := 's/^  if leased\[r\] then/  if false then/'
MODEL_NO_SWEEP := 's/^  if table\[sweep\]\.holds & (!table\[sweep\]\.valid | table\[sweep\]\.age > SWEEP) then/  if false then/'
MODEL_SWEEP_EXPIRED_ONLY := 's/^  if table\[sweep\]\.holds & (!table\[sweep\]\.valid | table\[sweep\]\.age > SWEEP) then/  if table[sweep].holds \& !table[sweep].valid then/'
MODEL_NO_LEASE := 's/^  defer := t\.leased\[r\];/  defer := false;/'
MODEL_NO_EXPIRY := 's/^    if table\[k\]\.valid & offset >= MOVE then/    if false then/'
MODEL_NO_TRACKER_EXPIRY := 's/^        if expire then/        if false then/'
MODEL_SWEEP_ON_MOVES := 's/^      if !found\.valid | incoming\.far | Shift(found\.age, distance) > SWEEP then/      if !found.valid | incoming.far | (moves \& Shift(found.age, distance) > SWEEP) then/'

model_name  = $(word 1,$(subst =, ,$1))
model_value = $(word 2,$(subst =, ,$1))
model_sed   = $(foreach pair,$1,-e 's/^  $(call model_name,$(pair)): .*/  $(call model_name,$(pair)): $(call model_value,$(pair));/')

# $(call model_build,run,model,overrides,code mutant)
define model_build
	@echo "model $1"
	sed $(call model_sed,$3) $(if $4,-e $4) -e '' model/$2.m > $(MODEL_DIR)/$1.m
	$(foreach pair,$3,grep -q '^  $(call model_name,$(pair)): $(call model_value,$(pair));' $(MODEL_DIR)/$1.m
	)$(if $4,sed -n $4p model/$2.m | grep -q .
	)rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$1.c $(MODEL_DIR)/$1.m
	$(MODEL_CC) -o $(MODEL_DIR)/$1 $(MODEL_DIR)/$1.c -lpthread
endef

# A run passes when the verifier explores every state and finds no error,
# deadlock or liveness failure within the time limit.
define model_pass
$(call model_build,$1,$2,$3,)
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$1 > $(MODEL_DIR)/$1.log 2>&1; status=$$?; \
	took=$$(( $$(date +%s) - start )); \
	states=$$(grep -A 2 'State Space Explored' $(MODEL_DIR)/$1.log | tail -1 | sed 's/^\s*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$1.log; then \
	  echo "PASS $1: $$states (wall $$took s)"; \
	else \
	  echo "FAIL $1 (exit $$status after $$took s), see $(MODEL_DIR)/$1.log"; \
	  grep -m 1 -A 2 'error trace for\|violated' $(MODEL_DIR)/$1.log; \
	  exit 1; \
	fi

endef

# A mutant passes when the verifier stops on the expected error.
define model_catch
$(call model_build,$1,$2,$3,$4)
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$1 > $(MODEL_DIR)/$1.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$5' $(MODEL_DIR)/$1.log; then \
	  echo "PASS $1: caught: $$(grep -m 1 '$5' $(MODEL_DIR)/$1.log | sed 's/^\s*//')"; \
	else \
	  echo "FAIL $1 (exit $$status): expected \"$5\", see $(MODEL_DIR)/$1.log"; \
	  exit 1; \
	fi

endef

# RUNS

# One recipe runs everything in turn, so that no more than MODEL_THREADS
# threads are busy even under make -j.
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	$(call model_pass,record_protocol_users,record_protocol,$(MODEL_SIZE_USERS))
	$(call model_pass,record_protocol_subbands,record_protocol,$(MODEL_SIZE_SUBBANDS))
	$(call model_pass,tracker_pipeline,tracker_pipeline,)
	$(call model_catch,record_protocol_no_defer,record_protocol,$(MODEL_SIZE_SMALL),$(MODEL_NO_DEFER),release of a leased record)
	$(call model_catch,record_protocol_no_sweep,record_protocol,$(MODEL_SIZE_SMALL),$(MODEL_NO_SWEEP),no live record goes round the stamp circle. failed)
	$(call model_catch,record_protocol_no_expiry,record_protocol,$(MODEL_SIZE_SMALL),$(MODEL_NO_EXPIRY),an expired record never joins a report or makes a hop a discard. failed)
	$(call model_catch,record_protocol_sweep_expired_only,record_protocol,$(MODEL_SIZE_SMALL),$(MODEL_SWEEP_EXPIRED_ONLY),no live record goes round the stamp circle. failed)
	$(call model_catch,record_protocol_short_circle,record_protocol,$(MODEL_SIZE_USERS) SLOTS=8,,no live record goes round the stamp circle. failed)
	$(call model_catch,tracker_pipeline_no_lookup_bypass,tracker_pipeline,$(MODEL_SIZE_ONE_USER) LOOKUP_BYPASS=false,,decision acts on an entry freed after its lookup)
	$(call model_catch,tracker_pipeline_no_snapshot_defer,tracker_pipeline,$(MODEL_SIZE_ONE_USER) SNAPSHOT_DEFER=false,,pipeline tables differ from the in-order reference)
	$(call model_catch,tracker_pipeline_no_lease_free_bypass,tracker_pipeline,$(MODEL_SIZE_ONE_USER) LEASE_FREE_BYPASS=false,,pipeline tables differ from the in-order reference)
	$(call model_catch,tracker_pipeline_early_read,tracker_pipeline,$(MODEL_SIZE_ONE_USER) LATE_READ=3,,assembly read of beam group 15 misses the committed data)
	$(call model_catch,tracker_pipeline_no_lease,tracker_pipeline,$(MODEL_SIZE_ONE_USER) SNAPSHOT_DEFER=false,$(MODEL_NO_LEASE),assembly reads a record that was allocated again)
	$(call model_catch,tracker_pipeline_no_expiry,tracker_pipeline,$(MODEL_SIZE_USERS),$(MODEL_NO_TRACKER_EXPIRY),an expired record never joins a report or makes a hop a discard. failed)
	$(call model_catch,tracker_pipeline_snapshot_expired,tracker_pipeline,$(MODEL_SIZE_USERS) SNAPSHOT_LIVE=false,,pipeline tables differ from the in-order reference)
	$(call model_catch,tracker_pipeline_close_admits,tracker_pipeline,$(MODEL_SIZE_USERS) ADMIT_GAP=2,,pipeline tables differ from the in-order reference)
	$(call model_catch,tracker_pipeline_sweep_on_moves,tracker_pipeline,$(MODEL_SIZE_USERS),$(MODEL_SWEEP_ON_MOVES),pipeline tables differ from the in-order reference)
	$(call model_catch,tracker_pipeline_short_circle,tracker_pipeline,$(MODEL_SIZE_USERS) SLOTS=4,,pipeline tables differ from the in-order reference)
