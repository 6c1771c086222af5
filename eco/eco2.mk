# RELEASE 1.4: FUNCTIONAL ECO ON RELEASE 1.3
# The RTL is release 1.3's sources with eco/eco2.patch on top. It is built like release 1.3,
# and the difference is cut into the routed database of release 1.3, whose cells, outline, ports
# and pins stay where they are outside the changed logic.
ECO2 := $(DESIGN)_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_START := $(LP_FINAL)/$(DESIGN).odb
ECO2_BASE := $(LP_FINAL)/$(DESIGN).v

# PATCHED SOURCES
# The copy's design description names its own files, relative to the project's root.
ECO2_INPUTS := eco/eco1.patch lp/lp.patch eco/eco2.patch design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tests/cases/*.sv)

$(ECO2_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO2_DIR)
	@sha256sum $(ECO2_INPUTS) | cmp -s - $@ || { \
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb tests design.json $(ECO2_SRC)/ && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < lp/lp.patch && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco2.patch && \
	  python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    design["model"] = sys.argv[1] + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO2_SRC) && \
	  sha256sum $(ECO2_INPUTS) > $@ && echo "eco2: patched sources in $(ECO2_SRC)"; }

.PHONY: eco2-sources eco2-synth eco2-size eco2-diff
eco2-sources: $(ECO2_DIR)/sources.stamp

-include tools/eco2.mk

eco2-synth: $(ECO2_NETLIST)

# SIZE OF THE CHANGE
# Cells of each unit in the 1.4 build against release 1.3's synthesis, without buffers, ties
# and macros, as synthesis counts them.
eco2-size: $(ECO2_NETLIST)
	@python3 eco/unit_size.py $(LP_SYNTH)/unit_cells.txt $(ECO2_SYNTH)/unit_cells.txt | tee $(ECO2_DIR)/size.txt

# CUT DIFFERENCE
# The difference is taken against release 1.3's final netlist. Each changed point takes the new
# logic back to the nearest nets that the release already has: nets of the same structure, and
# nets of the same simulated function that the equivalence check proves in the same round. A
# round whose check finds a point or a cut different cuts again without it (tools/eco_cut.sh).
ECO2_CUT := $(ECO2_DIR)/cut
ECO2_DIFF_INPUTS := $(ECO2_BASE) $(ECO2_NETLIST) eco/netlist_cut.py eco/netlist_cone.py eco/netlist_diff.py \
                    tools/eco_cut.sh tools/eco2_points.py tools/drop_port.py

$(ECO2_LAYOUT)/changes.stamp: $(ECO2_NETLIST) $(ECO2_BASE) FORCE
	@mkdir -p $(ECO2_LAYOUT)
	@sha256sum $(ECO2_DIFF_INPUTS) | cmp -s - $@ || sha256sum $(ECO2_DIFF_INPUTS) > $@

$(ECO2_LAYOUT)/changes.txt: $(ECO2_LAYOUT)/changes.stamp
	@echo "eco2: cut difference"
	@start=$$SECONDS; \
	  ECO_THREADS=$(ECO2_THREADS) tools/eco_cut.sh $(ECO2_BASE) $(ECO2_NETLIST) $(ECO2_CUT) $(CELL_LIB) $(SRAM_LIBS) \
	  > $(ECO2_LAYOUT)/cut.log 2>&1 || { tail -n 20 $(ECO2_LAYOUT)/cut.log; exit 1; }; \
	  echo "eco2: cut difference in $$((SECONDS - start)) s"
	@grep "^eco_cut:\|netlist_cut: [0-9]* changed\|netlist_cut: add\|netlist_cut: remove\|netlist_cut: cut" \
	  $(ECO2_LAYOUT)/cut.log | tail -n 5
	@cp $(ECO2_CUT)/changes.txt $@

eco2-diff: $(ECO2_LAYOUT)/changes.txt
