# ============================================================================
# handoff.mk
# Hand-off views of mtr_quad and mtr_top
# ============================================================================

# The views are made from the results folders as they stand, the top's
# being its ECO variant. TOP_FINAL and QUAD_RESULTS can point at copies of
# the final databases, and HANDOFF at another folder.
HANDOFF         ?= $(MTR_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift

QUAD_HANDOFF = $(HANDOFF)/mtr_quad
TOP_HANDOFF  = $(HANDOFF)/mtr_top
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_TCL  = $(MTR_ROOT)/flow/scripts

OPENROAD_HANDOFF = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-views handoff-quad handoff-top handoff-check interface-check

# ----------------------------------------------------------------------------
# Libraries and parasitics by corner
# ----------------------------------------------------------------------------

KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist

CELL_LIB_slow = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SPEF of each level and corner is sign-off's extraction of that corner
# (quad-parasitics and top-parasitics in flow/flow.mk), the same that the
# partition's views and the flat checks read. A rule copies each corner's
# file, and is made again only when the extraction is.
define handoff_spef
$(QUAD_HANDOFF)/mtr_quad_$(1).spef: $(QUAD_PARASITICS)/$(SPEF_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_HANDOFF)/mtr_top_$(1).spef: $(TOP_PARASITICS)/$(SPEF_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(corner))))

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# handoff builds both levels first. handoff-views takes the results as they
# stand and never starts the flow.
handoff: quad-views top-eco
	$(MAKE) handoff-views

handoff-views: handoff-quad handoff-top
	@cd $(HANDOFF) && ls -l mtr_quad mtr_top

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

QUAD_VIEW_FILES = mtr_quad.gds mtr_quad.lef mtr_quad.v \
                  $(foreach corner,$(HANDOFF_CORNERS),mtr_quad_$(corner).lib mtr_quad_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),mtr_quad_$(mode).sdc)

handoff-quad: $(addprefix $(QUAD_HANDOFF)/,$(QUAD_VIEW_FILES))

# The partition's LEF and Liberty are those that the top was built on.
$(QUAD_HANDOFF)/mtr_quad.gds: $(QUAD_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_HANDOFF)/mtr_quad.v: $(QUAD_RESULTS)/6_final.odb $(HANDOFF_TCL)/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@ $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/handoff_netlist.tcl > $(HANDOFF_LOGS)/mtr_quad_netlist.log 2>&1

$(QUAD_HANDOFF)/mtr_quad.lef: $(QUAD_RESULTS)/mtr_quad.lef
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_HANDOFF)/mtr_quad_%.lib: $(QUAD_RESULTS)/mtr_quad_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_HANDOFF)/mtr_quad_%.sdc: $(QUAD_RESULTS)/6_final.odb $(QUAD_HANDOFF)/mtr_quad_typ.spef \
                                $(MTR_ROOT)/constraints/mtr_quad_%.sdc $(HANDOFF_TCL)/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_SPEF=$(QUAD_HANDOFF)/mtr_quad_typ.spef HANDOFF_LIBS="$(CELL_LIB_typ) $(SRAM_LIB)_typ_1p20V_25C.lib" \
	    HANDOFF_SDC_IN=$(MTR_ROOT)/constraints/mtr_quad_$*.sdc HANDOFF_SDC_OUT=$@ \
	    $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/handoff_sdc.tcl > $(HANDOFF_LOGS)/mtr_quad_sdc_$*.log 2>&1

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_VIEW_FILES = mtr_top.gds mtr_top.lef mtr_top_pins.rpt mtr_top.v \
                 $(foreach corner,$(HANDOFF_CORNERS),mtr_top_$(corner).lib mtr_top_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),mtr_top_$(mode).sdc)

handoff-top: $(addprefix $(TOP_HANDOFF)/,$(TOP_VIEW_FILES))

# The GDS holds the partitions' GDS and so every cell of the block.
$(TOP_HANDOFF)/mtr_top.gds: $(TOP_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/mtr_top.v: $(TOP_FINAL)/6_final.odb $(HANDOFF_TCL)/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@ $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/handoff_netlist.tcl > $(HANDOFF_LOGS)/mtr_top_netlist.log 2>&1

# LEF abstract for chip integration, with the pin map and the check of the
# LEF against the database
$(TOP_HANDOFF)/mtr_top.lef $(TOP_HANDOFF)/mtr_top_pins.rpt &: $(TOP_FINAL)/6_final.odb $(HANDOFF_TCL)/mtr_top_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_LEF=$(TOP_HANDOFF)/mtr_top.lef HANDOFF_PINS=$(TOP_HANDOFF)/mtr_top_pins.rpt \
	    $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/mtr_top_abstract.tcl > $(HANDOFF_LOGS)/mtr_top_abstract.log 2>&1
	@grep "LEF CHECK" $(TOP_HANDOFF)/mtr_top_pins.rpt

# One corner a session, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses. The model is timed
# with the flow's constraints, so that the scan ports have arcs.
$(TOP_HANDOFF)/mtr_top_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_HANDOFF)/mtr_top_%.spef $(QUAD_RESULTS)/mtr_quad_%.lib \
                              $(MTR_ROOT)/constraints/mtr_top_flow.sdc $(MTR_ROOT)/constraints/mtr_top_func.sdc \
                              $(HANDOFF_TCL)/mtr_top_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_SPEF=$(TOP_HANDOFF)/mtr_top_$*.spef HANDOFF_CORNER=$* \
	    HANDOFF_LIBS="$(CELL_LIB_$*) $(QUAD_RESULTS)/mtr_quad_$*.lib" \
	    MTR_CONSTRAINTS=$(MTR_ROOT)/constraints HANDOFF_SDC=$(MTR_ROOT)/constraints/mtr_top_flow.sdc \
	    HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/mtr_top_model_$*.sdc HANDOFF_LIB=$@ \
	    $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/mtr_top_views.tcl > $(HANDOFF_LOGS)/mtr_top_lib_$*.log 2>&1

$(TOP_HANDOFF)/mtr_top_%.sdc: $(TOP_FINAL)/6_final.odb $(TOP_HANDOFF)/mtr_top_typ.spef $(QUAD_RESULTS)/mtr_quad_typ.lib \
                              $(MTR_ROOT)/constraints/mtr_top_%.sdc $(HANDOFF_TCL)/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_SPEF=$(TOP_HANDOFF)/mtr_top_typ.spef HANDOFF_LIBS="$(CELL_LIB_typ) $(QUAD_RESULTS)/mtr_quad_typ.lib" \
	    HANDOFF_SDC_IN=$(MTR_ROOT)/constraints/mtr_top_$*.sdc HANDOFF_SDC_OUT=$@ \
	    $(OPENROAD_HANDOFF) $(HANDOFF_TCL)/handoff_sdc.tcl > $(HANDOFF_LOGS)/mtr_top_sdc_$*.log 2>&1

# ----------------------------------------------------------------------------
# Interface document against the netlists and the register file
# ----------------------------------------------------------------------------

INTERFACE_DOC ?= $(MTR_ROOT)/doc/interface.rst

interface-check: $(TOP_HANDOFF)/mtr_top.lef $(TOP_HANDOFF)/mtr_top.v $(QUAD_HANDOFF)/mtr_quad.v
	python3 $(MTR_ROOT)/scripts/check_interface.py --doc $(INTERFACE_DOC) \
	    --top-rtl $(MTR_ROOT)/rtl/mtr_top.sv --top-netlist $(TOP_HANDOFF)/mtr_top.v \
	    --quad-rtl $(MTR_ROOT)/rtl/mtr_quad.sv --quad-netlist $(QUAD_HANDOFF)/mtr_quad.v \
	    --regs $(MTR_ROOT)/rtl/regs.sv --lef $(TOP_HANDOFF)/mtr_top.lef

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------

# Each level's netlist, SPEF and mode SDC are read together in sta, one
# corner and mode a session. Any warning fails the check, because it means
# a SPEF or SDC line that names nothing in the netlist.
handoff-check: export HANDOFF_LIBS_mtr_quad_slow = $(CELL_LIB_slow) $(SRAM_LIB)_slow_1p08V_125C.lib
handoff-check: export HANDOFF_LIBS_mtr_quad_typ  = $(CELL_LIB_typ) $(SRAM_LIB)_typ_1p20V_25C.lib
handoff-check: export HANDOFF_LIBS_mtr_quad_fast = $(CELL_LIB_fast) $(SRAM_LIB)_fast_1p32V_m55C.lib
handoff-check: export HANDOFF_LIBS_mtr_top_slow  = $(CELL_LIB_slow) $(QUAD_HANDOFF)/mtr_quad_slow.lib
handoff-check: export HANDOFF_LIBS_mtr_top_typ   = $(CELL_LIB_typ) $(QUAD_HANDOFF)/mtr_quad_typ.lib
handoff-check: export HANDOFF_LIBS_mtr_top_fast  = $(CELL_LIB_fast) $(QUAD_HANDOFF)/mtr_quad_fast.lib

handoff-check: handoff-views
	@mkdir -p $(HANDOFF_LOGS); failed=""; \
	for level in mtr_quad mtr_top; do for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/check_$${level}_$${corner}_$${mode}.log; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	        sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_TCL)/handoff_check.tcl > $$log 2>&1; \
	    status=$$?; problems=$$(grep -c -E '^(Warning|Error)' $$log); \
	    grep "^HANDOFF" $$log; \
	    if [ $$status -ne 0 ] || [ $$problems -ne 0 ] || ! grep -q "^HANDOFF VIEWS" $$log; then \
	        echo "HANDOFF VIEWS FAIL: $$level $$corner $$mode, exit $$status, $$problems warnings or errors in $$log"; \
	        failed="$$failed $$level.$$corner.$$mode"; fi; \
	done; done; done; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "HANDOFF VIEWS PASS: every level, corner and mode read without a warning"
