MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := $(ROOT)/model
MODEL_THREADS := 2
# one thread keeps the search order, so a broken variant reports the same error each run
MODEL_BROKEN_THREADS := 1
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODEL_TIMEOUT := 300

# model, variant and the failure that the verifier must report
MODEL_BROKEN := \
  "link_messages 1 after a sub-transaction of the other kind" \
  "link_messages 2 omitted with none to restore" \
  "link_messages 3 response code differs" \
  "link_messages 4 deadlock" \
  "pipeline 1 restored [a-z]* differs" \
  "pipeline 2 request overtaken" \
  "pipeline 3 attributed to the wrong source" \
  "pipeline 4 omitted with none to restore"

# build and run one variant: model_run NAME VARIANT THREADS
define MODEL_RUN
model_run() { \
  name=$$1; variant=$$2; threads=$$3; base=$(MODEL_BUILD)/$${name}_$$variant; log=$$base.log; \
  mkdir -p $(MODEL_BUILD); \
  sed "s/^  VARIANT : 0;$$/  VARIANT : $$variant;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
  grep -q "^  VARIANT : $$variant;$$" $$base.m || { echo "model: no VARIANT switch in $$name.m" >&2; return 1; }; \
  rumur --quiet --threads $$threads --deadlock-detection stuck --output $$base.c $$base.m || return 1; \
  gcc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || return 1; \
  start=$$(date +%s); \
  timeout $(MODEL_TIMEOUT) $$base > $$log 2>&1; rc=$$?; \
  echo "$$name variant $$variant: exit $$rc after $$(( $$(date +%s) - start )) s," \
       "$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
  [ $$rc -ne 124 ] || { echo "model: $$name variant $$variant ran past $(MODEL_TIMEOUT) s" >&2; return 1; }; \
  return $$rc; \
}
endef

.PHONY: model model-broken model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "model: gcc is not installed" >&2; exit 1; }

model: model-tool
	@$(MODEL_RUN); \
	for name in link_messages pipeline; do \
	  model_run $$name 0 $(MODEL_THREADS) || { echo "model: $$name failed, see $(MODEL_BUILD)/$${name}_0.log" >&2; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$${name}_0.log || { echo "model: $$name gave no verdict" >&2; exit 1; }; \
	done

model-broken: model-tool
	@$(MODEL_RUN); \
	set -f; \
	for case in $(MODEL_BROKEN); do \
	  set -- $$case; name=$$1; variant=$$2; shift 2; expect="$$*"; \
	  if model_run $$name $$variant $(MODEL_BROKEN_THREADS); then \
	    echo "model: $$name variant $$variant passed but must fail with '$$expect'" >&2; exit 1; \
	  fi; \
	  grep -q "$$expect" $(MODEL_BUILD)/$${name}_$$variant.log || \
	    { echo "model: $$name variant $$variant did not fail with '$$expect'" >&2; exit 1; }; \
	done
