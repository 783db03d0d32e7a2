# Murphi models of the ordering engine, checked with rumur

BUILD   ?= ../build/model
THREADS ?= 4
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# The message model runs in three configurations, each under five minutes.
# The link reset configuration has no host reads and every reset. The two
# resets configuration has two of them, both at engine 0. The order
# configuration has host reads and one core reset of the reading engine,
# and leaves out liveness.
LINK_RESET := HOST_READS=false
TWO_RESETS := HOST_READS=false RESETS=2 BOTH_ENGINES_RESET=false
ORDER      := ALL_RESETS=false LINK_LIVENESS=false
CONFIGS    := tte_messages.link_reset tte_messages.two_resets tte_messages.order tte_order_pipeline

.PHONY: all check counterexamples clean
.DELETE_ON_ERROR:

all: check

check: $(CONFIGS:%=$(BUILD)/%.run)

# Each constant=value pair is set in a copy of the model, and a pair that
# matches no constant fails the build.
define configure
	cp $< $@
	for pair in $(1); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i -e "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $@ && \
	  grep -q "^  $$name: $$value;" $@ || { echo "$@: no constant $$name"; exit 1; }; \
	done
endef

$(BUILD)/tte_messages.link_reset.m: tte_messages.m | $(BUILD)
	$(call configure,$(LINK_RESET))

$(BUILD)/tte_messages.two_resets.m: tte_messages.m | $(BUILD)
	$(call configure,$(TWO_RESETS))

$(BUILD)/tte_messages.order.m: tte_messages.m | $(BUILD)
	$(call configure,$(ORDER))

$(BUILD)/tte_order_pipeline.m: tte_order_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.run: $(BUILD)/%
	$< > $@.out 2>&1 || (tail -n 60 $@.out; false)
	grep -E "No error found|states, " $@.out
	touch $@

# Counterexamples as configuration:flag:error, each expected to fail with
# that error (underscores stand for spaces). The link reset configuration
# starts at power-up, whose link reset already meets the one reset that
# follows it. The session bit of the earlier design needs two resets of
# one engine to fail. Deadlock detection is on only where a deadlock is expected,
# because the variant without RETRY deadlocks before its liveness pass.
VARIANTS := \
	tte_messages.link_reset:MARKED_LINK_RESET:write_received_without_credit \
	tte_messages.link_reset:ANSWERED_LINK_RESET:deadlock \
	tte_messages.link_reset:SESSION_LINK_RESET:write_received_without_credit \
	tte_messages.link_reset:FRESH_CREDIT_INIT:write_received_without_credit \
	tte_messages.link_reset:KEPT_SESSION:write_received_without_credit \
	tte_messages.link_reset:SENT_START:write_received_without_credit \
	tte_messages.two_resets:SESSION_NUMBER:write_received_without_credit \
	tte_messages.link_reset:RETRY:link_comes_back_up \
	tte_order_pipeline:COVER_AT_ALLOCATION:completion_passed_a_posted_write \
	tte_order_pipeline:CLEAR_ON_PICK:pick_with_no \
	tte_order_pipeline:GRANT_IN_FLIGHT:sent_without_credit \
	tte_order_pipeline:PICK_IN_FLIGHT:sent_without_credit

counterexamples: $(sort $(foreach v,$(VARIANTS),$(BUILD)/$(firstword $(subst :, ,$(v))).m))
	@for v in $(VARIANTS); do \
	  config=$${v%%:*}; rest=$${v#*:}; flag=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr _ ' '); \
	  out=$(BUILD)/$$config.no_$$flag; \
	  sed -e "s/^  $$flag: true;/  $$flag: false;/" $(BUILD)/$$config.m > $$out.m && \
	  grep -q "^  $$flag: false;" $$out.m || { echo "$$config: no flag $$flag"; exit 1; }; \
	  detection=off; [ "$$expected" = deadlock ] && detection=stuttering; \
	  rumur --threads $(THREADS) --deadlock-detection $$detection --output $$out.c $$out.m && \
	  $(CC) $(CFLAGS) -o $$out $$out.c -lpthread || exit 1; \
	  if $$out > $$out.out 2>&1; then echo "$$config without $$flag: no error, expected one"; exit 1; fi; \
	  grep -q "$$expected" $$out.out || { echo "$$config without $$flag: expected \"$$expected\""; tail -n 20 $$out.out; exit 1; }; \
	  echo "$$config without $$flag:"; grep -E "failed|violated|^Rule|deadlock|states, " $$out.out; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
