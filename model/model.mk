MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS)

# the messages model checks progress with its liveness property, because its
# resets are always enabled, and the buffer model has no resets and uses the
# stuttering check
DEADLOCK_messages_one_link := off
DEADLOCK_messages_two_links := off
DEADLOCK_buffer := stuttering

MODEL_RUNS := messages_one_link messages_two_links buffer

# the two-link run of the messages model, cut to fit the time limit
MESSAGES_TWO_LINKS := LINKS=2 TAGS=1 EGRESS=1 RSP_MAX=1 \
	OVERLONG=false ORDER_MARKS=false LIMIT_WRITES=false

# variant runs that must fail, one per counterexample in the models document
MODEL_COUNTEREXAMPLES := \
	messages_one_link:LEVEL_FLUSH_REQUEST=true \
	messages_one_link:CREDITS_WHILE_ERRORS_OWED=true \
	messages_one_link:FLUSH_DROP_TO_LIMIT=true \
	messages_one_link:COUNT_LENGTH_LIMIT_AT_LINK=true \
	messages_one_link:FINISHED_PACKET_DROPS_TAIL=true \
	buffer:TAIL_AVOIDS_WRITTEN_BANK=false \
	buffer:TAIL_AVOIDS_PREVIOUS_FLIT=false \
	buffer:PICK_IGNORES_WRITE_MASK=true

# set_constants SOURCE TARGET NAME=VALUE... fails on a name that the model lacks
define set_constants
target=$(2); cp $(1) $$target; \
for constant in $(3); do \
	constant_name=$${constant%%=*}; constant_value=$${constant#*=}; \
	grep -q -E "^ +$$constant_name: " $$target || { echo "no constant $$constant_name in $(1)" >&2; exit 1; }; \
	sed -i -E "s/^( +$$constant_name: ).*;/\1$$constant_value;/" $$target; \
done
endef

.PHONY: model model-counterexamples model-tools

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@printf '%-20s %12s %14s %8s\n' run states rules seconds | tee $(MODEL_BUILD)/summary.txt
	@for run in $(MODEL_RUNS); do \
		awk -v run=$$run '/states, .* rules fired/ { states = $$1; rules = $$3 } \
			/^run time/ { seconds = $$3 } \
			END { printf "%-20s %12s %14s %8s\n", run, states, rules, seconds }' \
			$(MODEL_BUILD)/$$run.log; \
	done | tee -a $(MODEL_BUILD)/summary.txt

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "rumur is not installed" >&2; exit 1; }

$(MODEL_BUILD)/messages_one_link.m: $(call stamp,$(MODEL_BUILD)/stamps/messages_one_link.sha256,\
		$(MODEL_DIR)/sbs_messages.m) | $(MODEL_BUILD)
	cp $(MODEL_DIR)/sbs_messages.m $@

$(MODEL_BUILD)/messages_two_links.m: $(call stamp,$(MODEL_BUILD)/stamps/messages_two_links.sha256,\
		$(MODEL_DIR)/sbs_messages.m,MESSAGES_TWO_LINKS) | $(MODEL_BUILD)
	@$(call set_constants,$(MODEL_DIR)/sbs_messages.m,$@,$(MESSAGES_TWO_LINKS))

$(MODEL_BUILD)/buffer.m: $(call stamp,$(MODEL_BUILD)/stamps/buffer.sha256,$(MODEL_DIR)/sbs_buffer.m) | $(MODEL_BUILD)
	cp $(MODEL_DIR)/sbs_buffer.m $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that finds an error, or that the time limit cuts off, fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "checking $*"
	@rm -f $@.failed; start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
		grep -E -A3 "error trace for|violated" $@.tmp | head -20; \
		mv $@.tmp $@.failed; echo "$* failed, see $@.failed" >&2; exit 1; \
	fi; \
	mv $@.tmp $@

model-counterexamples: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m) | model-tools
	@for entry in $(MODEL_COUNTEREXAMPLES); do \
		run=$${entry%%:*}; setting=$${entry#*:}; name=$$run-$${setting%%=*}; \
		$(call set_constants,$(MODEL_BUILD)/$$run.m,$(MODEL_BUILD)/$$name.m,$$setting); \
		case $$run in buffer) deadlock=stuttering;; *) deadlock=off;; esac; \
		rumur $(RUMUR_FLAGS) --deadlock-detection $$deadlock --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
		cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name.verifier $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
		timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then \
			echo "$$name: $$(grep -h -E 'Assertion failed|invariant .* failed|violated' $(MODEL_BUILD)/$$name.log | head -1 | sed 's/^[[:space:]]*//')"; \
		else \
			echo "$$name: no counterexample (exit $$status)" >&2; exit 1; \
		fi; \
	done

$(MODEL_BUILD):
	mkdir -p $@
