# Project's own checks

include tools/sim.mk

# Sub-makes read the same makefile as this one
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN ?= build/own
OWN_FLOW ?= build/flow
OWN_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
OWN_LIB_DIR = $(OWN_PLATFORM)/lib/NLDM
OWN_MACRO_LIBS = $(OWN_LIB_DIR)/fakeram_256x128.lib $(OWN_LIB_DIR)/fakeram_256x64.lib
OWN_CHECKS := slvt-share idle-ratio xcheck scan-shift flat-timing slice-budget scan-port-proof ir-drop count-wrap lockstep

# Grades for the checks whose figures follow the core period, which OWN_GRADES=1125 limits to one
# A grade's period is 10^6 / MHz in ps, rounded as in the constraints.
OWN_GRADES ?= $(GRADES)
OWN_GRADE_PERIOD_PS = $$(( (1000000 + $(1) / 2) / $(1) ))
OWN_GRADE_LIST = $$(echo $(1) | sed 's/ / and /g') MHz

.PHONY: own-checks own-cases $(OWN_CHECKS) pointer-idle root-gate-idle count-read-reset scan-shift-slice scan-shift-streamer own-cell-models \
  tag-proofs slot-timer-proof reset-handshake-proof

# Run every check, then a summary
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Cell models for netlist simulation
# The kit has Verilog for its RVT cells only. The LVT and SLVT cells have the same functions,
# so their models are copies under the other names, written outside the repository.
OWN_CELLS := $(OWN)/cells
OWN_CELL_SOURCES = $(wildcard $(OWN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(OWN_PLATFORM)/verilog/stdcell/empty.v

$(OWN_CELLS)/cells.f: $(OWN_CELL_SOURCES)
	@mkdir -p $(OWN_CELLS)
	@test -n "$(OWN_CELL_SOURCES)" || { echo "cells: no cell models in $(OWN_PLATFORM)/verilog/stdcell"; exit 1; }
	@rm -f $@.new
	@for source in $(OWN_CELL_SOURCES); do \
	  for vt in R L SL; do \
	    copy=$(OWN_CELLS)/$$(basename $$source .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $$copy || exit 1; \
	    echo "$(CURDIR)/$$copy" >> $@.new; \
	  done; \
	done
	@mv $@.new $@
	@echo "cells: models of $(words $(OWN_CELL_SOURCES)) files in three threshold voltages, list $@"

own-cell-models: $(OWN_CELLS)/cells.f

# SLVT share
OWN_SLVT_INPUTS = $(OWN_FLOW)/slice/1_synth.v $(OWN_FLOW)/streamer/1_synth.v \
  $(OWN_FLOW)/slice/3_place.def $(OWN_FLOW)/streamer/3_place.def \
  $(wildcard $(OWN_FLOW)/slice/6_final.def $(OWN_FLOW)/streamer/6_final.def)

slvt-share:
	@tclsh scripts/slvt_share.tcl -limit 25 $(OWN_SLVT_INPUTS)

# Idle ratio at each grade
# Power follows the clock, so the bench runs the workload at the grade's period and the power
# session reads the constraints of that grade.
idle-ratio: $(OWN_CELLS)/cells.f
	@status=0; passed=""; failed=""; \
	for grade in $(OWN_GRADES); do \
	  echo "idle: $$grade MHz grade, work $(OWN)/idle_ratio/$${grade}mhz"; \
	  if OWN_WORK=$(OWN)/idle_ratio/$${grade}mhz OWN_FLOW=$(OWN_FLOW) OWN_CELLS_F=$(OWN_CELLS)/cells.f \
	    OWN_TT_LIBS="$(TT_LIBS) $(OWN_MACRO_LIBS)" IDLE_LIMIT_PCT=15 CORE_GRADE_MHZ=$$grade \
	    IDLE_PERIOD_PS=$(call OWN_GRADE_PERIOD_PS,$$grade) bash scripts/idle_ratio.sh; \
	  then passed="$$passed $$grade"; else failed="$$failed $$grade"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "idle: FAIL at $(call OWN_GRADE_LIST,$$failed)"; else echo "idle: PASS at $(call OWN_GRADE_LIST,$$passed)"; fi; \
	exit $$status

# Reset check
XCHECK_DESIGN ?= designs/streamer.json
xcheck:
	@tclsh scripts/xcheck.tcl -design $(XCHECK_DESIGN) -work $(OWN)/xcheck

# Counter carry and wrap, on the RTL and on copies with bit 26 of either counter stuck at 0
count-wrap:
	@bash tests/count_wrap/run.sh -work $(OWN)/count_wrap

# Lockstep of the slices, on the RTL and on copies with one slice's out_valid mutated
lockstep:
	@bash tests/lockstep/run.sh -work $(OWN)/lockstep

# Pointer memories idle without an access, on the RTL and on a copy with the table's read_valid
# stuck at 1 (sign-off's top survivor 14); it runs in CI and on its own, not in make signoff
pointer-idle:
	@bash tests/pointer_idle/run.sh -work $(OWN)/pointer_idle

# Slice root clocks stopped while idle, on the RTL and on copies with sign-off's slice survivors
# 94 and 104 (the root gate enable held on); it runs in CI and on its own, not in make signoff
root-gate-idle:
	@bash tests/root_gate_idle/run.sh -work $(OWN)/root_gate_idle

# Counter read cut by a core reset, on the RTL and on the release fix, each with and without a copy
# whose wait for the counters outlasts the ERROR; it runs in CI and on its own, not in make signoff
count-read-reset:
	@bash tests/count_read_reset/run.sh -work $(OWN)/count_read_reset

# Scan shift
scan-shift:
	@status=0; \
	$(OWN_MAKE) scan-shift-slice || status=1; \
	$(OWN_MAKE) scan-shift-streamer || status=1; \
	exit $$status

scan-shift-slice scan-shift-streamer: scan-shift-%: $(OWN_CELLS)/cells.f
	@tclsh scripts/scan_shift.tcl -level $* -flow $(OWN_FLOW) -cells $(OWN_CELLS)/cells.f -work $(OWN)/scan_shift/$*

# Flat timing: each grade, mode and corner in a session of its own, one grade's four at a time
# The top's constraints are its hand-off SDC of the grade, mode and corner, whose port delays count
# from the top's own reference registers, as at the top's sign-off, where the slices are blocks.
# The source SDC read flat would take the mean over the slices' registers too, which are clocked
# 45 ps later by design.
OWN_FLAT_RUNS := func_ss func_ff shift_ss shift_ff
OWN_FLAT_SDC = $(HANDOFF)/streamer/streamer_$(1)mhz_$(2).sdc
OWN_FLAT_ENV = FLAT_SS_LIBS="$(SS_LIBS) $(OWN_MACRO_LIBS)" FLAT_FF_LIBS="$(FF_LIBS) $(OWN_MACRO_LIBS)" \
  FLAT_TOP_NETLIST=$(OWN_FLOW)/streamer/6_final.v FLAT_TOP_SPEF=$(OWN_FLOW)/streamer/6_final.spef \
  FLAT_BLOCK_NETLIST=$(OWN_FLOW)/slice/6_final.v FLAT_BLOCK_SPEF=$(OWN_FLOW)/slice/6_final.spef

flat-timing:
	@status=0; passed=""; failed=""; \
	for grade in $(OWN_GRADES); do \
	  work=$(OWN)/flat_timing/$${grade}mhz; \
	  mkdir -p $$work; \
	  for run in $(OWN_FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    echo "flat: $$grade MHz $$mode $$corner, log $$work/$$run.log"; \
	    ( $(OWN_FLAT_ENV) CORE_GRADE_MHZ=$$grade SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_SDC=$(call OWN_FLAT_SDC,$${grade},$${run}) \
	      sta -no_splash -exit scripts/flat_timing.tcl > $$work/$$run.log 2>&1; \
	      echo "flat: exit $$?" >> $$work/$$run.log ) & \
	  done; \
	  wait; \
	  grade_status=0; \
	  for run in $(OWN_FLAT_RUNS); do \
	    log=$$work/$$run.log; \
	    grep -h '^flat: \|^FIGURE ' $$log | grep -v '^flat: exit'; \
	    grep -q '^flat: exit 0$$' $$log && grep -q '^flat: pass, ' $$log || grade_status=1; \
	  done; \
	  if [ $$grade_status -ne 0 ]; then failed="$$failed $$grade"; status=1; else passed="$$passed $$grade"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat: FAIL at $(call OWN_GRADE_LIST,$$failed)"; else echo "flat: PASS at $(call OWN_GRADE_LIST,$$passed)"; fi; \
	exit $$status

# Slice port budgets in the same flat sessions, against the slice's own constraints of the grade
# A session that runs past the time-out is stopped and counts as a failure.
OWN_BUDGET_SDC := constraints/slice.sdc

slice-budget:
	@status=0; passed=""; failed=""; \
	for grade in $(OWN_GRADES); do \
	  work=$(OWN)/slice_budget/$${grade}mhz; \
	  mkdir -p $$work; \
	  start=$$(date +%s); \
	  for run in $(OWN_FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    echo "budget: $$grade MHz $$mode $$corner, log $$work/$$run.log"; \
	    ( $(OWN_FLAT_ENV) CORE_GRADE_MHZ=$$grade SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_SDC=$(call OWN_FLAT_SDC,$${grade},$${run}) BUDGET_SLICE_SDC=$(OWN_BUDGET_SDC) \
	      timeout 3600 sta -no_splash -exit scripts/slice_budget.tcl > $$work/$$run.log 2>&1; \
	      echo "budget: exit $$?" >> $$work/$$run.log ) & \
	  done; \
	  wait; \
	  echo "budget: $$grade MHz sessions done in $$(( $$(date +%s) - start )) s"; \
	  grade_status=0; \
	  for run in $(OWN_FLAT_RUNS); do \
	    log=$$work/$$run.log; \
	    grep -h '^budget: \|^FIGURE ' $$log | grep -v '^budget: exit\|^budget: |\|, worst pat\|, worst pins'; \
	    grep -q '^budget: PASS' $$log && grep -q '^budget: exit 0$$' $$log || grade_status=1; \
	  done; \
	  if [ $$grade_status -ne 0 ]; then failed="$$failed $$grade"; status=1; else passed="$$passed $$grade"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "budget: FAIL at $(call OWN_GRADE_LIST,$$failed), worst pins and paths in $(OWN)/slice_budget"; \
	else echo "budget: PASS at $(call OWN_GRADE_LIST,$$passed)"; fi; \
	exit $$status

# Scan inputs in functional mode: each scan_in bit reaches only scan inputs of scan flops whose
# scan enable the mode holds at 0, on both routed levels read flat (the proof behind the
# functional mode's false setup paths from scan_in)
OWN_PROOF_ENV = FLAT_SS_LIBS="$(SS_LIBS) $(OWN_MACRO_LIBS)" FLAT_TOP_NETLIST=$(OWN_FLOW)/streamer/6_final.v \
  FLAT_TOP_SPEF=none FLAT_BLOCK_SPEF=none FLAT_SDC=constraints/streamer.sdc FLAT_WORK=$(OWN)/scan_proof \
  SIGNOFF_MODE=func FLAT_CORNER=ss

scan-port-proof:
	@mkdir -p $(OWN)/scan_proof
	@$(OWN_PROOF_ENV) FLAT_BLOCK_NETLIST=$(OWN_FLOW)/slice/6_final.v \
	  sta -no_splash -exit scripts/scan_port_proof.tcl > $(OWN)/scan_proof/proof.log 2>&1; status=$$?; \
	grep -h '^scan_proof: PASS\|^scan_proof: FAIL\|^FIGURE ' $(OWN)/scan_proof/proof.log; \
	grep -q '^scan_proof: PASS' $(OWN)/scan_proof/proof.log && [ $$status -eq 0 ]

# Static IR drop of both levels added up per rail, from the sign-off reports of each grade
# The slice's drop adds to the top's at the slice pins, so the sum is held to the block's limit.
OWN_IR_TOP ?= streamer
OWN_IR_REPORT = build/signoff/$(if $(filter streamer,$(1)),$(OWN_IR_TOP),$(1))$(GRADE_CONFIG_$(2))/report.json

ir-drop:
	@python3 scripts/ir_drop.py -limit 3 -slices 4 \
	  $(foreach grade,$(OWN_GRADES),-grade $(grade) $(call OWN_IR_REPORT,slice,$(grade)) $(call OWN_IR_REPORT,streamer,$(grade)))

# Tag register: mutants that change out_tag only while out_valid is low, proved from reset
tag-proofs:
	@status=0; \
	for variant in tests/formal/variants/*.sed; do \
	  bash tests/formal/tag_proof.sh $$variant $(OWN)/formal/$$(basename $$variant .sed) || status=1; \
	done; \
	exit $$status

# Flip port slot timer reset to 4 (sign-off's top survivor 111), proved invisible with the specified
# clocks and core reset length, with a flip and a clear reached after a reset
slot-timer-proof:
	@bash tests/formal/slot_timer_proof.sh tests/formal/slot_variants/slot_timer_reset_four.sed \
	  $(OWN)/formal/slot_timer_reset_four

# Core reset seen by the fabric before any RUN or CLEAR reaches the core, on a copy of the RTL with
# the reset fix, with fabric resets at any time, late first stages in the synchronizers and a flip
# and a clear reached after a reset
RESET_FIX_PATCH ?= eco/rtl.patch

reset-handshake-proof:
	@bash tests/formal/reset_handshake_proof.sh -patch $(RESET_FIX_PATCH) rtl $(OWN)/formal/reset_handshake

# Bad inputs, each of which its check must refuse for the reason given
own-cases: $(OWN_CELLS)/cells.f
	@failed=""; \
	expect_fail() { name=$$1; reason=$$2; shift 2; echo "case: $$name"; \
	  if "$$@" > $(OWN)/cases/$$name.log 2>&1; then \
	    echo "case: $$name PASSED, the check missed it"; failed="$$failed $$name"; \
	  elif ! grep -q "$$reason" $(OWN)/cases/$$name.log; then \
	    tail -3 $(OWN)/cases/$$name.log; echo "case: $$name failed, but not on '$$reason'"; failed="$$failed $$name"; \
	  else grep -h "$$reason" $(OWN)/cases/$$name.log | head -2; echo "case: $$name refused, as it must be"; fi; }; \
	mkdir -p $(OWN)/cases/idle_netlists; \
	expect_fail slvt_share 'SLVT cells, over' tclsh scripts/slvt_share.tcl tests/cases/slvt_share/slvt_heavy.v; \
	expect_fail xcheck 'unknown control output' tclsh scripts/xcheck.tcl -work $(OWN)/cases/xcheck \
	  -replace rtl/common/reset_sync.sv=tests/cases/xcheck/reset_sync_stuck.sv; \
	expect_fail scan_shift 'chain 2 FAILS' tclsh scripts/scan_shift.tcl -level slice -cells $(OWN_CELLS)/cells.f \
	  -netlist tests/cases/scan_shift/slice_broken_chain.v -chains tests/cases/scan_shift/slice_chains.txt \
	  -work $(OWN)/cases/scan_shift; \
	expect_fail tag_proof 'Assert failed' bash tests/formal/tag_proof.sh tests/cases/formal/tag_wrong.sed \
	  $(OWN)/cases/tag_proof; \
	expect_fail slot_timer_proof 'prove, Assert failed' bash tests/formal/slot_timer_proof.sh -prove-only \
	  tests/cases/formal/slot_timer_reload_short.sed $(OWN)/cases/slot_timer_proof; \
	expect_fail slot_timer_short_reset 'prove, Assert failed' bash tests/formal/slot_timer_proof.sh -prove-only \
	  -reset-steps 1 tests/formal/slot_variants/slot_timer_reset_four.sed $(OWN)/cases/slot_timer_short_reset; \
	expect_fail reset_handshake_base 'prove, Assert failed' bash tests/formal/reset_handshake_proof.sh -prove-only \
	  rtl $(OWN)/cases/reset_handshake_base; \
	expect_fail reset_handshake_ack_ignored 'prove, Assert failed' bash tests/formal/reset_handshake_proof.sh -prove-only \
	  -fabric-reset-once -patch $(RESET_FIX_PATCH) -fault tests/cases/formal/reset_ack_ignored.sed rtl \
	  $(OWN)/cases/reset_handshake_ack_ignored; \
	expect_fail reset_handshake_was_reset_not_kept 'prove, Assert failed: .*flip_open_after_was_reset' \
	  bash tests/formal/reset_handshake_proof.sh -prove-only -patch $(RESET_FIX_PATCH) \
	  -fault tests/cases/formal/was_reset_not_kept.sed rtl $(OWN)/cases/reset_handshake_was_reset_not_kept; \
	expect_fail flat_timing 'setup WNS' env $(OWN_FLAT_ENV) SIGNOFF_MODE=func FLAT_CORNER=ss FLAT_CORE_PERIOD_PS=600 \
	  sta -no_splash -exit scripts/flat_timing.tcl; \
	mkdir -p $(OWN)/cases/scan_proof; \
	sed -f tests/cases/scan_proof/slice_scan_input_swapped.sed $(OWN_FLOW)/slice/6_final.v > $(OWN)/cases/scan_proof/slice.v; \
	expect_fail scan_port_proof 'which is no scan input' env $(OWN_PROOF_ENV) FLAT_WORK=$(OWN)/cases/scan_proof \
	  FLAT_BLOCK_NETLIST=$(OWN)/cases/scan_proof/slice.v sta -no_splash -exit scripts/scan_port_proof.tcl; \
	mkdir -p $(OWN)/cases/budget; \
	sed -f tests/cases/budget/slice_output_tight.sed constraints/slice.sdc > $(OWN)/cases/budget/slice.sdc; \
	grep -q 'output_budget 200$$' $(OWN)/cases/budget/slice.sdc || { echo "case: no output budget tightened in constraints/slice.sdc"; failed="$$failed slice_budget"; }; \
	expect_fail slice_budget 'u_slice1 output setup -' env $(OWN_FLAT_ENV) SIGNOFF_MODE=func FLAT_CORNER=ss \
	  BUDGET_SLICE_SDC=$(OWN)/cases/budget/slice.sdc sta -no_splash -exit scripts/slice_budget.tcl; \
	for level in slice streamer; do \
	  final=$(OWN_FLOW)/$$level/6_final; \
	  [ -r $$final.v ] && [ -r $$final.spef ] || { echo "case: no final netlist and parasitics in $(OWN_FLOW)/$$level"; failed="$$failed idle_ratio"; continue; }; \
	  sed -f tests/cases/idle_ratio/ungate.sed $$final.v > $(OWN)/cases/idle_netlists/$$level.v; \
	  cp $$final.spef $(OWN)/cases/idle_netlists/$$level.spef; \
	  grep -q "ENA(1'b1)" $(OWN)/cases/idle_netlists/$$level.v || { echo "case: no root gate tied in $$final.v"; failed="$$failed idle_ratio"; }; \
	done; \
	expect_fail idle_ratio 'of the sustained power, over' env OWN_WORK=$(OWN)/cases/idle_ratio OWN_FLOW=$(OWN_FLOW) \
	  OWN_CELLS_F=$(OWN_CELLS)/cells.f OWN_TT_LIBS="$(TT_LIBS) $(OWN_MACRO_LIBS)" IDLE_LIMIT_PCT=15 \
	  CORE_GRADE_MHZ=$(GRADE) IDLE_PERIOD_PS=$(call OWN_GRADE_PERIOD_PS,$(GRADE)) \
	  IDLE_TOP_NETLIST=$(OWN)/cases/idle_netlists/streamer.v IDLE_SLICE_NETLIST=$(OWN)/cases/idle_netlists/slice.v \
	  IDLE_TOP_SPEF=$(OWN)/cases/idle_netlists/streamer.spef IDLE_SLICE_SPEF=$(OWN)/cases/idle_netlists/slice.spef \
	  bash scripts/idle_ratio.sh; \
	mkdir -p $(OWN)/cases/root_gate; \
	sed -f tests/cases/idle_ratio/root_gate_open.sed $(OWN_FLOW)/slice/6_final.v > $(OWN)/cases/root_gate/slice.v; \
	grep -q "ENA(1'b1)" $(OWN)/cases/root_gate/slice.v || { echo "case: no root gate tied in the slice netlist"; failed="$$failed idle_ratio_root"; }; \
	expect_fail idle_ratio_root 'of the sustained power, over' env OWN_WORK=$(OWN)/cases/idle_ratio_root OWN_FLOW=$(OWN_FLOW) \
	  OWN_CELLS_F=$(OWN_CELLS)/cells.f OWN_TT_LIBS="$(TT_LIBS) $(OWN_MACRO_LIBS)" IDLE_LIMIT_PCT=15 \
	  CORE_GRADE_MHZ=$(GRADE) IDLE_PERIOD_PS=$(call OWN_GRADE_PERIOD_PS,$(GRADE)) \
	  IDLE_SLICE_NETLIST=$(OWN)/cases/root_gate/slice.v IDLE_SLICE_SPEF=$(OWN_FLOW)/slice/6_final.spef bash scripts/idle_ratio.sh; \
	mkdir -p $(OWN)/cases/handoff; \
	for case in slice_port_misspelled slice_output_unconstrained; do \
	  sed -f tests/cases/handoff/$$case.sed build/handoff/slice/slice_$(GRADE)mhz_func_ss.sdc > $(OWN)/cases/handoff/$$case.sdc \
	    || { echo "case: no hand-off SDC in build/handoff/slice"; failed="$$failed handoff_$$case"; }; \
	done; \
	for case in port_misspelled:'unmatched objects' output_unconstrained:'unconstrained or incomplete'; do \
	  expect_fail handoff_$${case%%:*} "$${case#*:}" env READBACK_DESIGN=slice READBACK_GRADE=$(GRADE) READBACK_MODE=func READBACK_CORNER=ss \
	    READBACK_SDC=$(OWN)/cases/handoff/slice_$${case%%:*}.sdc READBACK_NETLIST=build/handoff/slice/slice.v \
	    READBACK_SPEF=build/handoff/slice/slice.spef READBACK_RESULT=$(OWN)/cases/handoff/readback.txt \
	    READBACK_LIBS="$(SS_LIBS) $(OWN_LIB_DIR)/fakeram_256x128.lib" sta -no_splash -exit scripts/handoff_readback.tcl; \
	done; \
	expect_fail handoff_figure 'has no figure' python3 scripts/handoff_compare.py -grade 1250 \
	  -report tests/cases/handoff/report_no_hold.json -tolerance 1 tests/cases/handoff/readback_func_ff.txt; \
	rm -rf $(OWN)/cases/handoff_index; \
	mkdir -p $(OWN)/cases/handoff_index; \
	cp -rs $(CURDIR)/build/handoff/slice $(OWN)/cases/handoff_index/slice \
	  && rm $(OWN)/cases/handoff_index/slice/README.txt $(OWN)/cases/handoff_index/slice/slice_1250mhz_func_ss.sdc \
	  && cp build/handoff/slice/slice_1125mhz_func_ss.sdc $(OWN)/cases/handoff_index/slice/slice_1250mhz_func_ss.sdc \
	  || { echo "case: no hand-off folder build/handoff/slice"; failed="$$failed handoff_index"; }; \
	expect_fail handoff_index 'does not name the 1250 MHz grade' python3 scripts/handoff_index.py -level slice \
	  -built 1250 -grades "1250 1125" $(OWN)/cases/handoff_index/slice; \
	expect_fail ir_drop_missing 'has no figure ir_drop_pct' python3 scripts/ir_drop.py -limit 3 -slices 4 \
	  -grade 1250 tests/cases/ir_drop/slice_report_high.json tests/cases/ir_drop/top_report_no_vss.json; \
	expect_fail ir_drop_over 'over 3%: VDD' python3 scripts/ir_drop.py -limit 3 -slices 4 \
	  -grade 1250 tests/cases/ir_drop/slice_report_high.json tests/cases/ir_drop/top_report.json; \
	expect_fail ir_drop_slices "leaves the slices' current out" python3 scripts/ir_drop.py -limit 3 -slices 4 \
	  -grade 1250 tests/cases/ir_drop/slice_report_high.json tests/cases/ir_drop/top_report_slices_unpowered.json; \
	if [ -n "$$failed" ]; then echo "own cases: FAIL:$$failed"; exit 1; fi; \
	echo "own cases: PASS, every check refused its bad input"
