# Metal-only ECO of the routed top

# The patches in eco/ go onto copies of the sources under build/eco/src, so that the committed RTL
# and bench still rebuild the base. The ECO's sign-off reads the design description written there.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/streamer_tb.patch
ECO_PLAN := eco/reset_handshake.tcl
export ECO_PLAN
ECO_STREAMER_RTL := $(addprefix $(ECO_SRC)/,$(STREAMER_RTL))

.PHONY: eco-sources eco-layout eco eco-handoff eco-own-checks eco-floorplan

$(ECO_SRC)/sources.stamp: $(ECO_PATCHES) $(STREAMER_RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) designs/streamer.json
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@python3 -c 'import json, sys; \
	  design = json.load(open("designs/streamer.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  design["model"] = move(design["model"]); \
	  json.dump(design, open(sys.argv[1] + "/streamer.json", "w"), indent=2)' $(ECO_SRC)
	@touch $@

eco-sources: $(ECO_SRC)/sources.stamp

# Synthesis of the patched RTL for equivalence, then the ECO on the base's routed top and its views
ECO_MAKE = $(MAKE) --no-print-directory LEVEL=streamer ECO=1 STREAMER_RTL="$(ECO_STREAMER_RTL)" \
  HANDOFF=$(ECO_BUILD)/handoff
eco-layout: eco-sources
	@$(MAKE) --no-print-directory LEVEL=streamer final
	@$(ECO_MAKE) synth
	@$(ECO_MAKE) final

eco: eco-layout
	@$(ECO_MAKE) handoff-level
	@$(MAKE) --no-print-directory LEVEL=slice handoff-level > /dev/null
	@ln -sfn $(CURDIR)/$(HANDOFF)/slice $(ECO_BUILD)/handoff/slice

# Read-back of the ECO's hand-off against its sign-off reports at both grades
eco-handoff: eco
	@$(ECO_MAKE) handoff-readback

# Own checks on the ECO'd top: the base's slice and the ECO's top side by side
ECO_FLOW := $(ECO_BUILD)/flow
ECO_OWN_CHECKS := slvt-share idle-ratio xcheck scan-shift flat-timing slice-budget ir-drop eco-floorplan
eco-own-checks: eco
	@rm -rf $(ECO_FLOW)
	@mkdir -p $(ECO_FLOW)/streamer
	@ln -s $(CURDIR)/$(BUILD)/slice $(ECO_FLOW)/slice
	@for file in $(BUILD)/streamer/*; do ln -s $(CURDIR)/$$file $(ECO_FLOW)/streamer/; done
	@for file in $(ECO_BUILD)/streamer/1_synth.v $(ECO_BUILD)/streamer/6_final.* $(ECO_BUILD)/streamer/6_final_* \
	    $(ECO_BUILD)/streamer/streamer_*.lib $(ECO_BUILD)/streamer/streamer.lef; do \
	  ln -sf $(CURDIR)/$$file $(ECO_FLOW)/streamer/; done
	@$(MAKE) --no-print-directory own-checks OWN=$(ECO_BUILD)/own OWN_FLOW=$(ECO_FLOW) \
	  XCHECK_DESIGN=$(ECO_SRC)/streamer.json OWN_IR_TOP=streamer_eco OWN_CHECKS="$(ECO_OWN_CHECKS)"

# Floorplan and scan checks and the spare check on the ECO'd top; the spares that the ECO took keep
# their cells, places, clocks and chains
eco-floorplan:
	@$(MAKE) --no-print-directory check-floorplan-streamer DEF=$(ECO_BUILD)/streamer/6_final.def
	@CHECK_TAKEN=$(ECO_BUILD)/streamer/eco_changes.txt CHECK_SPARES=$(BUILD)/streamer/spares.txt \
	  $(MAKE) --no-print-directory check-spares-streamer DEF=$(ECO_BUILD)/streamer/6_final.def
