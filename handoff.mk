# Hand-off views of both levels, from the final databases

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := tub_slice tub
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
handoff_corner_SS := slow
handoff_corner_TT := typical
handoff_corner_FF := fast

# The router's thread count is set in tools/, so the hand-off swaps in its own.
HANDOFF_THREADS := 4
HANDOFF_PNR = $(subst -threads $(PNR_THREADS),-threads $(HANDOFF_THREADS),$(PNR))
HANDOFF_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS)

# Runs that the timing and IR summaries are taken from
HANDOFF_SIGNOFF := build/signoff
HANDOFF_SHIFT_IR := build/checks/shift_ir
HANDOFF_FUNCTION_IR := build/checks/function_ir

.PHONY: handoff handoff-bad

# Inputs in build/ are followed by their checksums and never through their own rules, so that the hand-off takes the
# final databases as they stand and never starts the flow. A checksum file is rewritten only when its input changes.
handoff_sums = $(patsubst %,$(HANDOFF_WORK)/sums/%.md5,$(1))

$(HANDOFF_WORK)/sums/%.md5: FORCE
	@mkdir -p $(@D)
	@test -f $* || { echo "handoff: $* is missing"; exit 1; }
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The commit and state of the checkout that made a file, for the manifest: $(1) file, $(2) generator, $(3) sources
define handoff_origin
@mkdir -p $(HANDOFF_WORK)/origin
@tree=modified; [ -n "$$(git status --porcelain)" ] || tree=clean; \
  printf '%s\t%s\t%s\t%s\n' "$$(git rev-parse HEAD)" $$tree "$(2)" "$(3)" > $(HANDOFF_WORK)/origin/$(notdir $(1))
endef

handoff_slice_views := build/tub_slice/views/tub_slice.lef build/tub_slice/views/tub_slice_slow.lib \
  build/tub_slice/views/tub_slice_typical.lib build/tub_slice/views/tub_slice_fast.lib
handoff_inputs_tub_slice :=
handoff_inputs_tub := $(handoff_slice_views)
handoff_signoff_inputs_tub_slice :=
handoff_signoff_inputs_tub := build/tub_slice/final.gds $(handoff_slice_views)
handoff_constraints = constraints/$(1)_$(2).sdc constraints/$(1)_ports.sdc constraints/margins.sdc
handoff_flow_tcl = flow/load.tcl flow/settings/$(1).tcl

# Copies: $(1) source, $(2) name in the hand-off
define handoff_copy
$(HANDOFF)/$(2): $(call handoff_sums,$(1))
	@mkdir -p $$(@D)
	cp $(1) $$@
	$$(call handoff_origin,$$@,copy,$(1))

endef

# Timing model: $(1) level, $(2) mode, $(3) corner
define handoff_liberty
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(call handoff_sums,build/$(1)/final.odb build/$(1)/final.spef $(handoff_inputs_$(1))) \
    scripts/handoff/liberty.tcl $(call handoff_flow_tcl,$(1)) $(call handoff_constraints,$(1),$(2))
	@echo "$(1) Liberty, $(2) at $(3)"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@env $$(call pnr_env,$(1)) SDC=constraints/$(1)_$(2).sdc CORNER=$(handoff_corner_$(3)) LIBERTY_FILE=$$@ \
	  $$(HANDOFF_PNR) scripts/handoff/liberty.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).lib.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).lib.log; exit 1; }
	$$(call handoff_origin,$$@,scripts/handoff/liberty.tcl,build/$(1)/final.odb build/$(1)/final.spef constraints/$(1)_$(2).sdc)

endef

# Constraints with every value resolved, and their read-back with the delivered netlist: $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: $(call handoff_sums,build/$(1)/final.def build/$(1)/final.spef $(handoff_inputs_$(1))) \
    scripts/handoff/write_sdc.tcl $(call handoff_flow_tcl,$(1)) $(call handoff_constraints,$(1),$(2))
	@echo "$(1) SDC, $(2)"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@env $$(call pnr_env,$(1)) SDC=constraints/$(1)_$(2).sdc SDC_FILE=$$@ $$(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl \
	  > $(HANDOFF_WORK)/logs/$(1)_$(2).sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2).sdc.log; exit 1; }
	$$(call handoff_origin,$$@,scripts/handoff/write_sdc.tcl,build/$(1)/final.def build/$(1)/final.spef constraints/$(1)_$(2).sdc)

$(HANDOFF_WORK)/readback/$(1)_$(2).sdc.txt: $(HANDOFF)/$(1)_$(2).sdc $(HANDOFF)/$(1).v $(HANDOFF)/tub_slice.lef \
    $(HANDOFF)/tub_slice_$(2)_SS.lib scripts/handoff/read_sdc.tcl $(call handoff_flow_tcl,$(1))
	@mkdir -p $$(@D)
	@env LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) BUILD_DIR=$$(@D) NETLIST=$(HANDOFF)/$(1).v SDC_FILE=$$< \
	  SLICE_LEF=$(HANDOFF)/tub_slice.lef SLICE_LIB_SLOW=$(HANDOFF)/tub_slice_$(2)_SS.lib \
	  $$(HANDOFF_OPENROAD) scripts/handoff/read_sdc.tcl > $$(@:.txt=.log) 2>&1 \
	  || { grep -A3 'sdc FAIL\|Error' $$(@:.txt=.log) | head -20; exit 1; }
	@grep '^sdc PASS' $$(@:.txt=.log) > $$@

endef

# Read-back of an abstract or timing model: $(1) level, $(2) file
define handoff_read_view
$(HANDOFF_WORK)/readback/$(2).txt: $(HANDOFF)/$(2) scripts/handoff/read_view.tcl
	@mkdir -p $$(@D)
	@env LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_FILE=$$< $$(HANDOFF_OPENROAD) scripts/handoff/read_view.tcl \
	  > $$(@:.txt=.log) 2>&1 || { grep -B3 'view FAIL' $$(@:.txt=.log) | head -20; exit 1; }
	@grep '^view PASS' $$(@:.txt=.log) > $$@

endef

define handoff_level
$(call handoff_copy,build/$(1)/final.gds,$(1).gds)
$(call handoff_copy,build/$(1)/final.odb,$(1).odb)
$(call handoff_copy,build/$(1)/final.def,$(1).def)
$(call handoff_copy,build/$(1)/final.v,$(1).v)
$(call handoff_copy,build/$(1)/final.spef,$(1)_nominal.spef)

# The scan map is checked against the final netlist and DEF, so it must be newer than both.
$(HANDOFF)/$(1)_scan_map.csv: $(call handoff_sums,build/$(1)/scan_map.csv build/$(1)/final.v build/$(1)/final.def)
	@for file in build/$(1)/final.v build/$(1)/final.def; do \
	  [ build/$(1)/scan_map.csv -nt $$$$file ] || { rm -f $$@; echo "build/$(1)/scan_map.csv is older than $$$$file: run make scan-map"; exit 1; }; \
	done
	cp build/$(1)/scan_map.csv $$@
	$$(call handoff_origin,$$@,copy,build/$(1)/scan_map.csv)

# Parasitics as the sign-off run extracted them from the final layout, which they must be newer than. The kit has
# one extraction rule set, so sign-off's SS, TT and FF parasitics must be the same file, and one copy serves them all.
$(HANDOFF)/$(1)_signoff.spef: $(call handoff_sums,$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) build/$(1)/final.def)
	@[ $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef -nt build/$(1)/final.def ] || { rm -f $$@; \
	  echo "$(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef is older than build/$(1)/final.def: run make signoff"; exit 1; }
	@for corner in TT FF; do cmp -s $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$$$corner.spef \
	  || { rm -f $$@; echo "sign-off's $$$$corner parasitics of $(1) differ from its SS parasitics"; exit 1; }; done
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef $$@
	$$(call handoff_origin,$$@,copy,$(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(1),$(mode),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))

# Summary of the sign-off run and the own IR checks
$(HANDOFF)/$(1)_reports.txt: $(call handoff_sums,build/$(1)/final.def build/$(1)/final.gds \
    $(handoff_signoff_inputs_$(1)) $(HANDOFF_SIGNOFF)/$(1)/report.json \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(foreach check,setup hold,\
      $(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/$(check).rpt))) \
    $(HANDOFF_SHIFT_IR)/$(1)/results.txt $(HANDOFF_FUNCTION_IR)/$(1)/results.txt $(HANDOFF_FUNCTION_IR)/summary.txt) \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(1),$(mode))) scripts/handoff/reports.py \
    signoff/$(1).limits.toml
	@mkdir -p $$(@D)
	@python3 scripts/handoff/reports.py --level $(1) --signoff $(HANDOFF_SIGNOFF)/$(1) \
	  --layout build/$(1)/final.def build/$(1)/final.gds --limits signoff/$(1).limits.toml \
	  --shift-ir $(HANDOFF_SHIFT_IR)/$(1)/results.txt --function-ir $(HANDOFF_FUNCTION_IR)/$(1)/results.txt \
	  --function-ir-summary $(HANDOFF_FUNCTION_IR)/summary.txt --output $$@
	$$(call handoff_origin,$$@,scripts/handoff/reports.py,$(HANDOFF_SIGNOFF)/$(1) $(HANDOFF_SHIFT_IR)/$(1) $(HANDOFF_FUNCTION_IR))

# Each abstract and timing model read alone in plain OpenROAD
$(foreach view,$(1).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib)),\
  $(call handoff_read_view,$(1),$(view)))

# Every port of the netlists is a pin of the abstract and of each timing model, and the reverse
$(HANDOFF_WORK)/readback/$(1)_pins.txt: $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_pg.v \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(mode)_$(corner).lib)) \
    scripts/handoff/check_pins.py scripts/netlist.py signoff/$(1).limits.toml
	@mkdir -p $$(@D)
	@python3 scripts/handoff/check_pins.py --cell $(1) --lef $(HANDOFF)/$(1).lef --netlist $(HANDOFF)/$(1).v \
	  --supply-netlist $(HANDOFF)/$(1)_pg.v --liberty $$(filter %.lib,$$^) --limits signoff/$(1).limits.toml \
	  > $$(@:.txt=.log) 2>&1 || { cat $$(@:.txt=.log); exit 1; }
	@grep '^pins PASS' $$(@:.txt=.log) > $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The slice's abstract is the one that the top was built with; the top's is written beside its supply netlist.
$(eval $(call handoff_copy,build/tub_slice/views/tub_slice.lef,tub_slice.lef))

$(HANDOFF)/tub_slice_pg.v: $(call handoff_sums,build/tub_slice/final.odb) scripts/handoff/abstract.tcl \
    $(call handoff_flow_tcl,tub_slice)
	@echo "tub_slice supply netlist"
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@env $(call pnr_env,tub_slice) SUPPLY_NETLIST=$@ $(HANDOFF_PNR) scripts/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/logs/tub_slice_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/tub_slice_abstract.log; exit 1; }
	$(call handoff_origin,$@,scripts/handoff/abstract.tcl,build/tub_slice/final.odb)

$(HANDOFF)/tub.lef $(HANDOFF)/tub_pg.v &: $(call handoff_sums,build/tub/final.odb $(handoff_slice_views)) \
    scripts/handoff/abstract.tcl $(call handoff_flow_tcl,tub)
	@echo "tub abstract and supply netlist"
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	@env $(call pnr_env,tub) ABSTRACT_LEF=$(HANDOFF)/tub.lef SUPPLY_NETLIST=$(HANDOFF)/tub_pg.v $(HANDOFF_PNR) \
	  scripts/handoff/abstract.tcl > $(HANDOFF_WORK)/logs/tub_abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/tub_abstract.log; exit 1; }
	$(call handoff_origin,$(HANDOFF)/tub.lef,scripts/handoff/abstract.tcl,build/tub/final.odb)
	$(call handoff_origin,$(HANDOFF)/tub_pg.v,scripts/handoff/abstract.tcl,build/tub/final.odb)

# Clock insertion delays of the whole block, flat, in function and shift at SS and FF
$(HANDOFF)/tub_clocks.txt: $(call handoff_sums,build/tub/final.v build/tub/final.spef build/tub_slice/final.v \
    build/tub_slice/final.spef) scripts/handoff/clocks.py scripts/handoff/clocks.tcl constraints/tub_func.sdc \
    constraints/tub_shift.sdc constraints/tub_ports.sdc constraints/margins.sdc
	@echo "tub clock insertion delays"
	@mkdir -p $(@D)
	@python3 scripts/handoff/clocks.py --top-netlist build/tub/final.v --slice-netlist build/tub_slice/final.v \
	  --top-spef build/tub/final.spef --slice-spef build/tub_slice/final.spef --platform $(PLATFORM_DIR) \
	  --work $(HANDOFF_WORK)/clocks --output $@ > $(HANDOFF_WORK)/clocks.log 2>&1 || { tail -5 $(HANDOFF_WORK)/clocks.log; exit 1; }
	$(call handoff_origin,$@,scripts/handoff/clocks.py,build/tub/final.v build/tub/final.spef build/tub_slice/final.v build/tub_slice/final.spef)

HANDOFF_FILES := $(HANDOFF)/tub_clocks.txt $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .odb .def .v _pg.v .lef \
  _nominal.spef _signoff.spef _scan_map.csv _reports.txt $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib))))
HANDOFF_READBACKS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_WORK)/readback/$(level),.lef.txt \
  _pins.txt $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc.txt $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib.txt))))

$(HANDOFF)/readback.txt: $(HANDOFF_READBACKS)
	@cat $^ > $@
	$(call handoff_origin,$@,make,$(HANDOFF_WORK)/readback)

$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) $(HANDOFF)/readback.txt scripts/handoff/manifest.py
	@python3 scripts/handoff/manifest.py --folder $(HANDOFF) --origins $(HANDOFF_WORK)/origin \
	  --files $(HANDOFF_FILES) $(HANDOFF)/readback.txt --stage tub_slice=$(final_stage_tub_slice) \
	  --stage tub=$(final_stage_tub) --extracted tub_slice=$(extracted_tub_slice) --extracted tub=$(extracted_tub) \
	  --output $@

# Every view and read-back is attempted, and one line gives the outcome: the targets that failed in this run, or
# else the files and read-backs.
handoff:
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -k $(HANDOFF)/manifest.csv 2>&1 | tee $(HANDOFF_WORK)/make.log; status=$${PIPESTATUS[0]}; \
	failed=$$(sed -n 's/.*\*\*\* \[[^]]*:[0-9]*: \(.*\)\] Error .*/\1/p' $(HANDOFF_WORK)/make.log \
	  | sed 's|^$(HANDOFF_WORK)/sums/\(.*\)\.md5$$|\1 (input)|'); \
	missing=$$(for file in $(HANDOFF_FILES) $(HANDOFF_READBACKS) $(HANDOFF)/manifest.csv; do \
	  [ -f $$file ] || echo $$file; done); \
	if [ $$status -ne 0 ] || [ -n "$$failed$$missing" ]; then \
	  echo "handoff FAIL: failed: $$(echo $$failed); missing: $$(echo $$missing)"; exit 1; \
	fi; \
	echo "handoff PASS: $(words $(HANDOFF_FILES)) views of both levels in $(HANDOFF), \
	$$(du -cm $(HANDOFF_FILES) | tail -1 | cut -f1) MB, listed in $(HANDOFF)/manifest.csv; read back: \
	$$(grep -c '\.lef read' $(HANDOFF)/readback.txt) LEF, $$(grep -c '\.lib read' $(HANDOFF)/readback.txt) Liberty, \
	$$(grep -c '^sdc PASS' $(HANDOFF)/readback.txt) SDC, $$(grep -c '^pins PASS' $(HANDOFF)/readback.txt) levels' pins"

# The pin check must refuse the top's abstract without its test_mode pin: the target passes only if it does.
handoff-bad: $(HANDOFF)/tub.lef $(HANDOFF)/tub.v
	@mkdir -p $(HANDOFF_WORK)/bad
	@sed -f tests/cases/handoff/missing_pin.sed $(HANDOFF)/tub.lef > $(HANDOFF_WORK)/bad/tub.lef
	@! cmp -s $(HANDOFF)/tub.lef $(HANDOFF_WORK)/bad/tub.lef || { echo "the bad-input edit changed nothing"; exit 1; }
	@if python3 scripts/handoff/check_pins.py --cell tub --lef $(HANDOFF_WORK)/bad/tub.lef --netlist $(HANDOFF)/tub.v \
	    --limits signoff/tub.limits.toml > $(HANDOFF_WORK)/bad/pins.log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad/pins.log; echo "the pin check passed a LEF without test_mode"; exit 1; \
	fi; \
	grep -q 'in the netlist but not the LEF: test_mode$$' $(HANDOFF_WORK)/bad/pins.log || { \
	  cat $(HANDOFF_WORK)/bad/pins.log; echo "the pin check failed on the LEF without test_mode for another reason"; exit 1; }; \
	cat $(HANDOFF_WORK)/bad/pins.log; echo "the pin check refused the LEF without test_mode, as it must"
