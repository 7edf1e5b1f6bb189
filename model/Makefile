# Rename unit protocol models

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# A message model state in which every step leaves it unchanged is a deadlock.
# The pipeline model must always be able to take a cycle.
DEADLOCK_messages := stuttering
DEADLOCK_pipeline := stuck

RUNS := messages-reserve-4 messages-reserve-2 messages-reserve-1 \
        messages-raise-at-once messages-raise-old messages-raise-new \
        pipeline-oldest-first pipeline-fixed-priority

.NOTPARALLEL:
.PHONY: all tools clean $(RUNS)

all: $(RUNS)
	@echo
	@cd $(BUILD) && cat $(addsuffix .verdict,$(RUNS)) || true
	@cd $(BUILD) && passed=$$(cat $(addsuffix .verdict,$(RUNS)) 2> /dev/null | grep -c '^PASS'); \
	  failed=$$(( $(words $(RUNS)) - passed )); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

tools:
	@command -v $(RUMUR) > /dev/null || { echo "Installing rumur with apt"; apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed"; exit 1; }
	@mkdir -p $(BUILD)

comma := ,

# Check one model run.
#   $(1) run name, $(2) model, $(3) expected result (pass, deadlock or starvation),
#   $(4) constants to set (NAME=value), $(5) what the run checks
define check
$(1): tools
	@echo "== $(1): $(strip $(5))"
	@echo "   expected: $(3)"
	@rm -f $(BUILD)/$(1).verdict
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(4); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;$$$$" $(BUILD)/$(1).m \
	    || { echo "FAIL $(1): constant $$$$name not found"; echo "FAIL $(1): constant $$$$name not found" > $(BUILD)/$(1).verdict; }; \
	done
	@test ! -f $(BUILD)/$(1).verdict || exit 0; \
	if ! $(RUMUR) --quiet --deadlock-detection $(DEADLOCK_$(2)) --output $(BUILD)/$(1).c $(BUILD)/$(1).m; then \
	  echo "FAIL $(1): rumur did not generate a verifier" | tee $(BUILD)/$(1).verdict; exit 0; fi; \
	if ! $(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread; then \
	  echo "FAIL $(1): verifier did not compile" | tee $(BUILD)/$(1).verdict; exit 0; fi; \
	echo "   running, at most $(TIME_LIMIT) s"; \
	start=$$$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]+[0-9]+ states' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	states=$$$${states:-no state count}; \
	found=none; \
	if [ $$$$status -eq 124 ]; then found=time-out; \
	elif [ $$$$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then found=pass; \
	elif grep -Eq '^[[:space:]]+deadlock$$$$' $(BUILD)/$(1).log; then found=deadlock; \
	elif grep -q 'no micro-op retires while the input is stopped' $(BUILD)/$(1).log; then found=starvation; \
	elif grep -q 'error trace for' $(BUILD)/$(1).log; then \
	  found="error: $$$$(grep -A2 'error trace for' $(BUILD)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	fi; \
	if [ "$$$$found" = "$(3)" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$$$verdict $(1): expected $(3), found $$$$found, $$$$states in $$$$seconds s" | tee $(BUILD)/$(1).verdict
endef

$(eval $(call check,messages-reserve-4,messages,pass,,\
  depth 4 with four free registers and up to five micro-ops in flight))

$(eval $(call check,messages-reserve-2,messages,pass,\
  RESERVE_RESET=2 RESERVE_LOW=2 RESERVE_HIGH=2,\
  depth 2 equal to the largest instruction of the model))

$(eval $(call check,messages-reserve-1,messages,deadlock,\
  RESERVE_RESET=1 RESERVE_LOW=1 RESERVE_HIGH=1,\
  depth 1 below a two-destination instruction at the head))

$(eval $(call check,messages-raise-at-once,messages,deadlock,\
  MAX_UOPS=1 WINDOW=5 RESERVE_RESET=1 RESERVE_LOW=1 RESERVE_HIGH=2 RAISE_RULE=0,\
  written depth raised from 1 to 2 at once in mid-traffic))

$(eval $(call check,messages-raise-old,messages,deadlock,\
  MAX_UOPS=1 WINDOW=5 RESERVE_RESET=1 RESERVE_LOW=1 RESERVE_HIGH=2 RAISE_RULE=1,\
  raise when the sum of min(F$(comma) W) reaches W before the cycle's grants))

$(eval $(call check,messages-raise-new,messages,pass,\
  MAX_UOPS=1 WINDOW=5 RESERVE_RESET=1 RESERVE_LOW=1 RESERVE_HIGH=2 RAISE_RULE=2,\
  raise when the sum of min(max(F - 1$(comma) 0)$(comma) W) reaches W))

$(eval $(call check,pipeline-oldest-first,pipeline,pass,,\
  cycle by cycle with the oldest waiting micro-op on read slots 0 and 1))

$(eval $(call check,pipeline-fixed-priority,pipeline,starvation,\
  OLDEST_FIRST=false,\
  cycle by cycle with younger micro-ops on the low read slots))

clean:
	rm -rf $(BUILD)
