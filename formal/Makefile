BUILD := ../build/formal
RUMUR := rumur --colour off --deadlock-detection stuck
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

# model, then the rule switched off (or a constant given a broken value, as
# NAME=VALUE) and the messages (joined by +) of which its counterexample must
# show one
BROKEN := \
  link:RELEASE_AFTER_GUARD:released.science.packet.reached \
  link:CREDIT_FAILOVER_RESET:packets.merged+deadlock \
  link:REPLY_DISCARD:deadlock \
  link:DISCARD_RESET:packets.merged \
  link:REJECT_STALE:executed.twice \
  writeback-taps:SCRUB_DROP:never.returns.to.older.taps \
  writeback-taps:SCRUB_BLOCK:two.queued.writes+never.returns.to.older.taps \
  writeback-taps:UPLOAD_CANCEL:two.queued.writes \
  writeback-taps:WRITE_AGE=5:upset.outlived \
  writeback-room:ROOM_RULE:finds.no.free.slot \
  writeback-moments:BANK_BIT_KEPT:stale.moment.word \
  writeback-moments:SAME_BIN_GUARD:stale.moment.word \
  writeback-moments:GUARD_LAST=5:stale.moment.word \
  writeback-moments:FLAG_PASS_DRAIN:stale.moment.word \
  writeback-moments:CUT_FRAME_CORRUPT:stale.moment.word \
  writeback-stokes:SWAP_AFTER_DRAIN:unfinished.product \
  writeback-stokes:SWEEP_CANCEL:landed.in.the.active \
  writeback-stokes:SWEEP_READ_CANCEL:formatter.read.of.a.word.written \
  writeback-stokes:SWEEP_READ_WRITE_BACK:upset.counted.twice \
  writeback-stokes:SWEEP_RESTART_IGNORED:sweep.read.of.a.word.written

MODELS := link writeback-taps writeback-room writeback-moments writeback-stokes

.PHONY: all models broken clean
.SECONDARY:

all: models broken

models: $(MODELS:%=$(BUILD)/%.pass)

# SOURCES
$(BUILD)/link.m: link.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/writeback-taps.m: writeback.m
	mkdir -p $(BUILD)
	sed 's/^  PART: 1;/  PART: 1;/' $< > $@
	grep -q '^  PART: 1;' $@

# The queue with the read address free, so that entries can wait long enough to
# fill the upload slots. Four uploads, no upsets.
$(BUILD)/writeback-room.m: writeback.m
	mkdir -p $(BUILD)
	sed -e 's/^  ANY_ORDER: false;/  ANY_ORDER: true;/' -e 's/^  UPLOADS: 2;/  UPLOADS: 4;/' \
	    -e 's/^  UPSETS: 2;/  UPSETS: 0;/' -e 's/^  HOLDS: 1;/  HOLDS: 0;/' $< > $@
	grep -q '^  ANY_ORDER: true;' $@ && grep -q '^  UPLOADS: 4;' $@ && grep -q '^  UPSETS: 0;' $@ && \
	    grep -q '^  HOLDS: 0;' $@

$(BUILD)/writeback-moments.m: writeback.m
	mkdir -p $(BUILD)
	sed 's/^  PART: 1;/  PART: 2;/' $< > $@
	grep -q '^  PART: 2;' $@

$(BUILD)/writeback-stokes.m: writeback.m
	mkdir -p $(BUILD)
	sed 's/^  PART: 1;/  PART: 3;/' $< > $@
	grep -q '^  PART: 3;' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on a clean finish inside the time limit.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$*.time; exit $$status
	grep -a -q 'No error found' $(BUILD)/$*.log
	echo "$*: $$(grep -a -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log), $$(cat $(BUILD)/$*.time)" | tee $@

# BROKEN RULES
# Each switched-off rule or broken value must give a counterexample with the
# expected message.
broken: $(MODELS:%=$(BUILD)/%.m)
	@fail=0; for entry in $(BROKEN); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; rule=$${rest%%:*}; message=$$(echo $${rest#*:} | tr + "|"); \
	  case $$rule in *=*) value=$${rule#*=}; rule=$${rule%%=*}; name=$(BUILD)/$$model-$$rule-$$value; label="with $$rule=$$value";; \
	    *) value=false; name=$(BUILD)/$$model-no-$$rule; label="without $$rule";; esac; \
	  sed "s/^  $$rule: [a-z0-9]*;/  $$rule: $$value;/" $(BUILD)/$$model.m > $$name.m; \
	  if ! grep -q "^  $$rule: $$value;" $$name.m; then echo "$$model $$label: switch not found"; fail=1; continue; fi; \
	  $(RUMUR) --max-errors 20 --output $$name.c $$name.m > /dev/null && \
	  $(CC) $(CFLAGS) -o $$name.bin $$name.c -lpthread && \
	  timeout $(LIMIT) $$name.bin > $$name.log 2>&1; \
	  if grep -a -E -q "$$message" $$name.log && ! grep -a -q 'No error found' $$name.log; then \
	    echo "$$model $$label: counterexample ($$message)"; \
	  else \
	    echo "$$model $$label: no counterexample"; fail=1; \
	  fi; \
	done; exit $$fail

clean:
	rm -rf $(BUILD)
