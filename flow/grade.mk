# The 1.12 GHz grade (893 ps, doc/plan.rst, section Speed grade 1.12 GHz): a copy of the source
# tree with the fabric period set for the grade by scripts/grade_tree.py, built by the copy's own
# make in build/1g12, so that the release's build and its 943 ps files stay as they are.
# The copy keeps the files' times, so that copying the tree again rebuilds no stage whose
# inputs are unchanged (a rebuilt partition GDS would need its sign-off again).

GRADE_1G12 := $(BUILD)/1g12
GRADE_1G12_SRC := $(GRADE_1G12)/src
GRADE_1G12_PS := 893
GRADE_TREE := rtl tb model tools flow constraints scripts designs signoff Makefile eco tests
GRADE_1G12_MAKE = $(MAKE) --no-print-directory -C $(GRADE_1G12_SRC) BUILD=$(GRADE_1G12)/build

.PHONY: grade-1g12-src grade-1g12-layout grade-1g12-link-loops grade-1g12-handoff

grade-1g12-src: $(GRADE_1G12_SRC)/graded

$(GRADE_1G12)/keys/src: FORCE
	@mkdir -p $(@D)
	@find $(GRADE_TREE) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_1G12_SRC)/graded: $(GRADE_1G12)/keys/src scripts/grade_tree.py
	@echo "grade 1g12: copy of the source tree at $(GRADE_1G12_PS) ps"
	@rm -rf $(GRADE_1G12_SRC)
	@mkdir -p $(GRADE_1G12_SRC)
	@cp -R --preserve=timestamps $(GRADE_TREE) $(GRADE_1G12_SRC)
	@scripts/grade_tree.py $(GRADE_1G12_SRC) $(GRADE_1G12_PS)
	@touch $@

# both levels to GDS at the grade's period, with the partition's abstracts
grade-1g12-layout: grade-1g12-src
	@$(GRADE_1G12_MAKE) gds
	@$(GRADE_1G12_MAKE) top-gds abstract

# the grade's hand-off views of both revisions, in build/1g12/build/handoff
grade-1g12-handoff: grade-1g12-src
	@$(GRADE_1G12_MAKE) handoff handoff-urgent

# the link's handshake loops of the grade's routed top
grade-1g12-link-loops: grade-1g12-src
	@$(GRADE_1G12_MAKE) link-loops

# sign-off's early checks of the grade's constraints: the placed partition, and the synthesized
# top against the grade partition's views (signoff/*_1g12.toml)
.PHONY: grade-1g12-early grade-1g12-early-placed

grade-1g12-early: grade-1g12-layout
	@signoff run signoff/port_slice_1g12.toml --early $(GRADE_1G12)/build/port_slice/port_slice.placed.def \
	  --out $(GRADE_1G12)/signoff/port_slice.early > $(GRADE_1G12)/early-slice.out 2>&1; \
	tail -1 $(GRADE_1G12)/early-slice.out; tail -1 $(GRADE_1G12)/early-slice.out | grep -q 'SIGNOFF PARTIAL'
	@signoff run signoff/artery_xbar_1g12.toml --early $(GRADE_1G12)/build/flow/artery_xbar/synth/artery_xbar.v \
	  --out $(GRADE_1G12)/signoff/artery_xbar.early > $(GRADE_1G12)/early-top.out 2>&1; \
	tail -1 $(GRADE_1G12)/early-top.out; tail -1 $(GRADE_1G12)/early-top.out | grep -q 'SIGNOFF PARTIAL'

# The same early checks on the grade's placed partition instead of the routed one, as CI runs them:
# the partition's placed DEF, and the synthesized top against the views of the placed partition.
grade-1g12-early-placed: grade-1g12-src
	@$(GRADE_1G12_MAKE) $(GRADE_1G12)/build/port_slice/port_slice.placed.def synth-top
	@$(GRADE_1G12_MAKE) abstract ABSTRACT_SOURCE=$(GRADE_1G12)/build/port_slice/6_place.odb
	@mkdir -p $(GRADE_1G12)/signoff
	@signoff run signoff/port_slice_1g12.toml --early $(GRADE_1G12)/build/port_slice/port_slice.placed.def \
	  --out $(GRADE_1G12)/signoff/port_slice.early > $(GRADE_1G12)/early-slice.out 2>&1; \
	tail -1 $(GRADE_1G12)/early-slice.out; tail -1 $(GRADE_1G12)/early-slice.out | grep -q 'SIGNOFF PARTIAL'
	@signoff run signoff/artery_xbar_1g12.toml --early $(GRADE_1G12)/build/flow/artery_xbar/synth/artery_xbar.v \
	  --out $(GRADE_1G12)/signoff/artery_xbar.early > $(GRADE_1G12)/early-top.out 2>&1; \
	tail -1 $(GRADE_1G12)/early-top.out; tail -1 $(GRADE_1G12)/early-top.out | grep -q 'SIGNOFF PARTIAL'
