# urgent-port revision: a patched copy of the source tree, built and checked under build/eco

include tools/eco.mk

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_BUILD := $(ECO)/build
ECO_SYNTH := $(ECO)/synth
ECO_TREE := rtl tb model tools flow constraints scripts designs signoff Makefile eco
ECO_PATCHES = eco/rtl.patch eco/constraints.patch $(wildcard eco/bench.patch)

# the copy runs its own make, so that its testbench runs and flow rules are the ones that build it
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD)

.PHONY: eco-src eco-bench eco-xcheck eco-synth eco-equiv

eco-src: $(ECO_SRC)/patched

# copy and patches
$(ECO)/keys/src: FORCE
	@mkdir -p $(@D)
	@find $(ECO_TREE) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# A hunk that does not apply exactly fails the copy, because a patch applied with fuzz
# could land in the wrong arbiter or register.
$(ECO_SRC)/patched: $(ECO)/keys/src
	@echo "eco: copy of the source tree"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -R $(ECO_TREE) $(ECO_SRC)
	@for file in $(ECO_PATCHES); do \
	  echo "eco: $$file"; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	@touch $@

# testbench and four-state check
eco-bench: eco-src
	@$(ECO_MAKE) bench

eco-xcheck: eco-src
	@$(ECO_MAKE) xcheck

# synthesis by the base top's rule
eco-synth: $(ECO_SYNTH)/artery_xbar.v

$(ECO_SYNTH)/artery_xbar.v: $(ECO_SRC)/patched FORCE
	@$(ECO_MAKE) synth-top TOP_SYNTH=$(ECO_SYNTH)

# equivalence of the synthesized top, slices at their pins
eco-equiv: $(ECO)/equiv/passed

$(ECO)/equiv/passed: FLOW_VIEWS := $(ECO_BUILD)/flow/views
$(ECO)/equiv/passed: $(ECO_SYNTH)/artery_xbar.v
	@rm -f $@
	@echo "equivalence: artery_xbar of the urgent-port revision against its RTL"
	@cd $(ECO_SRC) && $(call equivalence_top,artery_xbar,$<,$(ECO_SYNTH),$(ECO)/equiv,port_slice,clk pclk)
	@touch $@

# mutants of urgent_settle, on which the two-cycle paths from URGENT rest: each patch in
# tests/cases/eco_settle also takes out the RTL assertion urgent_settled, as sign-off's mutant
# runs leave it out, so only the bench's own check can catch them
ECO_SETTLE_CASES := tests/cases/eco_settle
ECO_SETTLE_MUTANTS := $(ECO_SETTLE_CASES)/never_set.patch $(ECO_SETTLE_CASES)/late.patch

.PHONY: eco-settle-mutants eco-settle-mutants-case

eco-settle-mutants: eco-src
	@scripts/eco_settle_mutants.sh $(ECO_SRC) $(ECO)/mutants $(ECO_SETTLE_MUTANTS) | tee $(ECO)/mutants.out; \
	test $${PIPESTATUS[0]} -eq 0

# the check's own case: a patch that changes no behaviour must be reported as a survivor
eco-settle-mutants-case: eco-src
	@scripts/eco_settle_mutants.sh $(ECO_SRC) $(ECO)/mutants_case $(ECO_SETTLE_CASES)/harmless.patch \
	  > $(ECO)/mutants_case.out; status=$$?; cat $(ECO)/mutants_case.out; \
	if [ $$status -ne 0 ] && grep -qx 'harmless: survived' $(ECO)/mutants_case.out \
	  && grep -q '^unmutated: passes' $(ECO)/mutants_case.out; then echo "eco-settle-mutants-case pass"; \
	else echo "eco-settle-mutants-case FAIL: the harmless patch was not reported as a survivor"; false; fi

# proof of the two-cycle paths from URGENT (eco/proof), and its own case on the mutant that never
# sets urgent_settle, which must fail it
.PHONY: eco-urgent-proof eco-urgent-proof-case eco-urgent-checks

eco-urgent-proof: eco-src
	@eco/proof/run_proof.sh $(ECO_SRC) $(ECO)/proof

eco-urgent-proof-case: eco-src
	@rm -rf $(ECO)/proof_case && mkdir -p $(ECO)/proof_case && cp -R $(ECO_SRC) $(ECO)/proof_case/src
	@patch -p1 -d $(ECO)/proof_case/src --forward --batch --fuzz=0 < $(ECO_SETTLE_CASES)/never_set.patch > /dev/null
	@if eco/proof/run_proof.sh $(ECO)/proof_case/src $(ECO)/proof_case/work; then \
	  echo "eco-urgent-proof-case FAIL: the proof passed on a revision that never sets urgent_settle"; false; \
	else echo "eco-urgent-proof-case pass"; fi

# the revision's own checks of the two-cycle paths from URGENT
eco-urgent-checks: eco-settle-mutants eco-settle-mutants-case eco-urgent-proof eco-urgent-proof-case
