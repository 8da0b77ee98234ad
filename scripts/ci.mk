# Continuous integration

CI_DIR := build/ci
CI_THREADS := 4
CI_STEPS := function flow equivalence early-slice early-streamer floorplan cases rtl-checks
CI_FUNCTION_OUT := build/signoff/ci_function

# The floorplan check runs in OpenROAD, on the DEF and the LEF views
CI_CHECK = openroad -exit -no_splash -threads $(CI_THREADS) scripts/check_floorplan.tcl
CI_CELL_LEFS = $(TECH_LEF) $(SC_LEF) $(CELL_LEFS)
CI_LEFS_slice = $(CI_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CI_LEFS_streamer = $(CI_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/slice/slice.lef
CI_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/floorplan/*.sed tests/cases/floorplan/*.awk))))

# The flow step is the Makefile's ci-flow: the slice through placement and the checks on
# constraints, macros and supplies
.PHONY: test $(addprefix ci-,$(filter-out flow,$(CI_STEPS))) check-floorplan-slice check-floorplan-streamer \
  check-spares-slice check-spares-streamer

# Run every step and count them
# The function step runs beside the others, because its mutants take longest.
test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/steps
	@echo "test: $(words $(CI_STEPS)) steps: $(CI_STEPS)"
	@for step in $(filter function,$(CI_STEPS)); do \
	  { $(MAKE) --no-print-directory ci-step-$$step 2>&1 | sed -u "s/^/$$step | /"; } & \
	done; \
	for step in $(filter-out function,$(CI_STEPS)); do \
	  $(MAKE) --no-print-directory ci-step-$$step; \
	done; \
	echo "test: waiting for the steps in the background"; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_DIR)/steps/$$step 2>/dev/null || echo failed); \
	  echo "test: $$step $$result"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "test: $$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

# Run one step with its time, and keep its result
ci-step-%:
	@mkdir -p $(CI_DIR)/steps
	@echo "test: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-$*; then result=passed; else result=failed; fi; \
	echo $$result > $(CI_DIR)/steps/$*; \
	echo "test: $* $$result in $$(( $$(date +%s) - start )) s"

# Bench, mutants and coverage of both levels, from the sources alone (coverage since RTL freeze)
# The slice's mutants are drawn from the slice's RTL and judged by the same twelve bench runs.
ci-function:
	signoff run signoff/streamer.toml --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_OUT)
	signoff run signoff/slice.toml --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_OUT)_slice

# Own checks of the RTL that need no layout: the counters' carry and wrap, the slices' lockstep,
# the pointer memories idle without an access, the slices' root clocks stopped while idle and the
# bus around a counter read that a core reset cuts
ci-rtl-checks:
	@mkdir -p $(CI_DIR)
	@bash tests/count_wrap/run.sh -work $(CI_DIR)/count_wrap
	@bash tests/lockstep/run.sh -work $(CI_DIR)/lockstep
	@bash tests/pointer_idle/run.sh -work $(CI_DIR)/pointer_idle
	@bash tests/root_gate_idle/run.sh -work $(CI_DIR)/root_gate_idle
	@bash tests/count_read_reset/run.sh -work $(CI_DIR)/count_read_reset

# Placed slice netlist against the slice RTL
ci-equivalence:
	@EQUIV_SOURCES="$(SLICE_RTL)" EQUIV_LIBS="$(SS_LIBS) $(LIB_DIR)/fakeram_256x128.lib" THREADS=$(CI_THREADS) \
	  bash tools/equivalence.sh slice $(BUILD)/slice/3_place.odb $(CI_DIR)/equivalence

# Early sign-off of the placed slice and of the synthesized top, at the grade that the layout is
# built for
# Only a partial verdict passes.
define early_signoff
	@test -f $(2) || { echo "early: no $(2)"; exit 1; }
	@signoff run signoff/$(1).toml --early $(2) 2>&1 | tee $(CI_DIR)/early_$(1).log
	@tail -n 1 $(CI_DIR)/early_$(1).log | grep -q '^SIGNOFF PARTIAL' \
	  || { echo "early: $(1) did not end in SIGNOFF PARTIAL"; exit 1; }
endef

ci-early-slice:
	$(call early_signoff,slice$(GRADE_CONFIG),$(BUILD)/slice/3_place.def)

ci-early-streamer:
	@$(MAKE) --no-print-directory streamer-synth THREADS=$(CI_THREADS)
	$(call early_signoff,streamer$(GRADE_CONFIG),$(BUILD)/streamer/1_synth.v)

# Floorplan and scan targets on the placed levels
# CI places only the slice, so the top is checked where it has been placed before.
check-floorplan-slice check-floorplan-streamer: check-floorplan-%:
	@mkdir -p $(CI_DIR)
	@CHECK_LEVEL=$* CHECK_DEF=$(or $(DEF),$(BUILD)/$*/3_place.def) CHECK_LEFS="$(CI_LEFS_$*)" $(CI_CHECK) \
	  > $(CI_DIR)/floorplan_$*.log 2>&1; status=$$?; \
	grep '^check: ' $(CI_DIR)/floorplan_$*.log || tail -20 $(CI_DIR)/floorplan_$*.log; \
	exit $$status

# Spare cells on the placed levels: as listed, tied, clocked ahead of every clock gate and inside
# a chain of their clock
check-spares-slice check-spares-streamer: check-spares-%:
	@mkdir -p $(CI_DIR)
	@CHECK_LEVEL=$* CHECK_DEF=$(or $(DEF),$(BUILD)/$*/3_place.def) CHECK_LEFS="$(CI_LEFS_$*)" \
	  openroad -exit -no_splash -threads $(CI_THREADS) scripts/check_spares.tcl > $(CI_DIR)/spares_$*.log 2>&1; status=$$?; \
	grep '^spares: ' $(CI_DIR)/spares_$*.log || tail -20 $(CI_DIR)/spares_$*.log; \
	exit $$status

ci-floorplan:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory check-floorplan-slice
	@if [ -f $(BUILD)/streamer/3_place.def ]; then \
	  $(MAKE) --no-print-directory check-floorplan-streamer; \
	else \
	  echo "check: streamer is not placed in this run, so only the slice is checked"; \
	fi

# Bad inputs
# Each must fail exactly the items that its header names.
ci-cases:
	@rm -rf $(CI_DIR)/cases
	@mkdir -p $(CI_DIR)/cases
	@$(MAKE) --no-print-directory -k -j $(CI_THREADS) $(addprefix ci-case-,$(CI_CASES)) || true
	@caught=$$(grep -lx caught $(CI_DIR)/cases/*.result | wc -l); \
	missed=$$(grep -Lx 'caught\|not run' $(CI_DIR)/cases/*.result | wc -l); \
	not_run=$$(grep -lx 'not run' $(CI_DIR)/cases/*.result | wc -l); \
	echo "cases: $$caught of $(words $(CI_CASES)) caught, $$missed missed, $$not_run not run"; \
	[ $$missed -eq 0 ] && [ $$(ls $(CI_DIR)/cases/*.result | wc -l) -eq $(words $(CI_CASES)) ]

ci-case-%:
	@case_file=$(firstword $(wildcard tests/cases/floorplan/$*.sed tests/cases/floorplan/$*.awk)); \
	level=$(firstword $(subst _, ,$*)); \
	out=$(CI_DIR)/cases/$*; \
	def=$(BUILD)/$$level/3_place.def; \
	settings=flow/$$level/config.mk; \
	chains=$(BUILD)/$$level/scan_chains.txt; \
	if [ ! -f $$def ]; then echo "case $*: not run, $$level is not placed"; echo "not run" > $$out.result; exit 0; fi; \
	echo missed > $$out.result; \
	input=$$(sed -n 's/^# input: //p' $$case_file); \
	wanted=$$(sed -n 's/^# fails: //p' $$case_file | sed 's/, */\n/g' | sort | paste -sd,); \
	case $$input in def) base=$$def ;; settings) base=$$settings ;; chains) base=$$chains ;; \
	  *) echo "case $*: MISSED, no input kind in $$case_file"; exit 0 ;; esac; \
	case $$case_file in *.sed) sed -f $$case_file $$base > $$out.$$input ;; *.awk) awk -f $$case_file $$base > $$out.$$input ;; esac \
	  || { echo "case $*: MISSED, the edit failed"; exit 0; }; \
	if cmp -s $$base $$out.$$input; then echo "case $*: MISSED, the edit changes nothing in $$base"; exit 0; fi; \
	case $$input in def) def=$$out.def ;; settings) settings=$$out.settings ;; chains) chains=$$out.chains ;; esac; \
	if grep -q '^# chains: none' $$case_file; then chains=$$out.none; fi; \
	CHECK_LEVEL=$$level CHECK_DEF=$$def CHECK_SETTINGS=$$settings CHECK_CHAINS=$$chains CHECK_STAGE=3 \
	  CHECK_LEFS="$(CI_LEFS_$(firstword $(subst _, ,$*)))" $(CI_CHECK) > $$out.log 2>&1; status=$$?; \
	rm -f $$out.def; \
	found=$$(sed -n 's/^check: FAIL \([^:]*\):.*/\1/p' $$out.log | sort -u | paste -sd,); \
	if [ $$status -eq 1 ] && [ "$$found" = "$$wanted" ]; then \
	  echo caught > $$out.result; \
	  echo "case $*: caught, fails $$found"; \
	else \
	  echo "case $*: MISSED, exit $$status, fails '$$found' where '$$wanted' was expected, log $$out.log"; \
	fi
