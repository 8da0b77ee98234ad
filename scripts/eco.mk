# Functional ECO of the routed top

# The patches in eco/ go onto copies of the sources under build/eco/src, so that the committed
# RTL and bench still rebuild the release. The ECO's sign-off reads the design description that
# is written there too.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_STREAMER_RTL := $(addprefix $(ECO_SRC)/,$(STREAMER_RTL))

.PHONY: eco-sources eco

$(ECO_SRC)/sources.stamp: $(ECO_PATCHES) $(STREAMER_RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) designs/streamer.json
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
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

# Synthesis of the patched RTL, the ECO on the release's routed top, then its views
ECO_MAKE = $(MAKE) --no-print-directory LEVEL=streamer ECO=1 STREAMER_RTL="$(ECO_STREAMER_RTL)" \
  HANDOFF=$(ECO_BUILD)/handoff
eco: eco-sources
	@$(MAKE) --no-print-directory LEVEL=streamer final
	@$(ECO_MAKE) handoff-level
	@$(MAKE) --no-print-directory LEVEL=slice handoff-level > /dev/null
	@ln -sfn $(CURDIR)/$(HANDOFF)/slice $(ECO_BUILD)/handoff/slice

# Read-back of the ECO's hand-off against its sign-off report
eco-handoff: eco
	@$(ECO_MAKE) handoff-readback

# Own checks on the ECO'd top: the release's slice and the ECO's top side by side
ECO_FLOW := $(ECO_BUILD)/flow
ECO_OWN_CHECKS := slvt-share idle-ratio xcheck scan-shift flat-timing slice-budget
eco-own-checks: eco
	@rm -rf $(ECO_FLOW)
	@mkdir -p $(ECO_FLOW)/streamer
	@ln -s $(CURDIR)/$(BUILD)/slice $(ECO_FLOW)/slice
	@for file in $(BUILD)/streamer/*; do ln -s $(CURDIR)/$$file $(ECO_FLOW)/streamer/; done
	@for file in $(ECO_BUILD)/streamer/1_synth.v $(ECO_BUILD)/streamer/6_final.* $(ECO_BUILD)/streamer/6_final_*; do \
	  ln -sf $(CURDIR)/$$file $(ECO_FLOW)/streamer/; done
	@$(MAKE) --no-print-directory own-checks OWN=$(ECO_BUILD)/own OWN_FLOW=$(ECO_FLOW) \
	  XCHECK_DESIGN=$(ECO_SRC)/streamer.json OWN_CHECKS="$(ECO_OWN_CHECKS)"

# The ECO's routed netlist against the patched RTL, the slices compared at their pins
eco-equivalence:
	@EQUIV_SOURCES="$(ECO_STREAMER_RTL)" EQUIV_LIBS="$(SS_LIBS) $(LIB_DIR)/fakeram_256x64.lib" \
	  EQUIV_BLACKBOXES=slice EQUIV_CLOCKS="core_clk fabric_clk" THREADS=4 \
	  bash tools/equivalence.sh streamer $(ECO_BUILD)/streamer/6_final.odb $(ECO_BUILD)/equivalence
