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
