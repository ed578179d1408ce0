# ============================================================================
# flow.mk
# Physical flow targets for mtr_quad and mtr_top
# ============================================================================

MTR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_JOBS ?= 8

# ORFS redoes a stage when an input is newer than its result. The flow
# reads RTL and constraints from copies that change only with their
# content, so a stage is redone when its inputs' content changes.
FLOW_SRC ?= $(MTR_ROOT)/build/src
MTR_RTL  ?= $(FLOW_SRC)/rtl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile MTR_ROOT=$(MTR_ROOT) NUM_CORES=$(FLOW_JOBS) \
       MTR_RTL=$(MTR_RTL) MTR_CONSTRAINTS=$(FLOW_SRC)/constraints

QUAD_WORK   ?= $(MTR_ROOT)/build/flow/mtr_quad
QUAD_FLOW    = $(ORFS) DESIGN_CONFIG=$(MTR_ROOT)/flow/mtr_quad/config.mk WORK_HOME=$(QUAD_WORK)
QUAD_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/mtr_quad/base

TOP_WORK   ?= $(MTR_ROOT)/build/flow/mtr_top
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=$(MTR_ROOT)/flow/mtr_top/config.mk WORK_HOME=$(TOP_WORK) QUAD_RESULTS=$(QUAD_RESULTS)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mtr_top/base

.PHONY: quad-synth quad-floorplan quad-place quad-gp quad-cts quad-grt quad-route quad-final quad-views quad-view-files
.PHONY: quad-abstract quad-clean top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-rounds top-clean
.PHONY: ci-quad-place ci-quad-check check-floorplan quad-utilization quad-clocks

# ----------------------------------------------------------------------------
# Sign-off's extraction of each level
# ----------------------------------------------------------------------------

# Sign-off extracts a level's final database at its slow (maximum RC),
# typical and fast (minimum RC) corner, one SPEF a corner. The partition's
# Liberty views, the flat checks and the hand-off SPEF of both levels read
# these files. QUAD_PARASITICS or TOP_PARASITICS can name the parasitics
# folder of a finished sign-off run instead, which is then read as it
# stands.
SIGNOFF            ?= signoff
EXTRACTION_JOBS    ?= 4
QUAD_EXTRACTION     = $(MTR_ROOT)/build/signoff/quad_parasitics
TOP_EXTRACTION      = $(MTR_ROOT)/build/signoff/top_parasitics
QUAD_PARASITICS    ?= $(QUAD_EXTRACTION)/parasitics
TOP_PARASITICS     ?= $(TOP_EXTRACTION)/parasitics
EXTRACTION_SCRATCH ?= $(MTR_ROOT)/build/signoff/scratch
SPEF_slow           = slow_1p08V_125C
SPEF_typ            = typ_1p20V_25C
SPEF_fast           = fast_1p32V_m40C
SPEF_FILES          = $(SPEF_slow).spef $(SPEF_typ).spef $(SPEF_fast).spef

.PHONY: quad-parasitics top-parasitics extraction-always

# Sign-off takes the paths of its configuration from its working folder.
# The extraction therefore runs in a scratch root that links the project's
# files and puts QUAD_RESULTS and TOP_FINAL where the configuration looks,
# so the layouts extracted are those that the views and checks read,
# wherever they lie. Each level has a scratch root of its own, so that the
# two extractions can run at once.
# $(call extraction_scratch,ROOT)
define extraction_scratch
	mkdir -p $(1)/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad $(1)/build/flow/mtr_top/results/ihp-sg13g2/mtr_top; \
	for entry in $(MTR_ROOT)/*; do [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(1)/; done; \
	ln -sfn $(abspath $(QUAD_RESULTS)) $(1)/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base; \
	ln -sfn $(abspath $(TOP_FINAL)) $(1)/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco
endef

# $(call extraction,LEVEL,DATABASE,FOLDER,PARASITICS,SETTINGS)
# The run empties its folder first, so its stamp, the content hash of the
# database, is written after it. An unchanged layout is not extracted
# again, and its SPEF files keep their times, so that nothing made from
# them is made again.
define extraction
	@status=0; \
	if [ "$(4)" != "$(3)/parasitics" ]; then echo "$(1) parasitics: $(4) as given"; else \
	    sum=$$(sha256sum $(2) | cut -c1-16) || exit 1; \
	    if [ "$$(cat $(3)/.inputs 2>/dev/null)" = "$$sum" ] && \
	        [ -z "$$(for spef in $(SPEF_FILES); do [ -s $(4)/$$spef ] || echo $$spef; done)" ]; then \
	        echo "$(1) parasitics: up to date in $(4)"; \
	    else \
	        mkdir -p $(3); $(call extraction_scratch,$(EXTRACTION_SCRATCH)/$(1)); \
	        echo "$(1) parasitics: extracting $(2) into $(3)"; \
	        (cd $(EXTRACTION_SCRATCH)/$(1) && $(SIGNOFF) run signoff/$(1).toml --only parasitics $(5) -j $(EXTRACTION_JOBS) \
	            --out $(3)) > $(3).log 2>&1; status=$$?; \
	        grep -E '^SIGNOFF ' $(3).log || tail -5 $(3).log; \
	        [ $$status -eq 0 ] && echo $$sum > $(3)/.inputs; \
	    fi; \
	fi; \
	for spef in $(SPEF_FILES); do \
	    [ -s $(4)/$$spef ] || { echo "$(1) parasitics: no $$spef in $(4)"; status=1; }; \
	done; \
	exit $$status
endef

$(addprefix $(QUAD_PARASITICS)/,$(SPEF_FILES)) &: extraction-always
	$(call extraction,mtr_quad,$(QUAD_RESULTS)/6_final.odb,$(QUAD_EXTRACTION),$(QUAD_PARASITICS))

$(addprefix $(TOP_PARASITICS)/,$(SPEF_FILES)) &: extraction-always
	$(call extraction,mtr_top,$(TOP_FINAL)/6_final.odb,$(TOP_EXTRACTION),$(TOP_PARASITICS),-D variant=eco)

quad-parasitics: $(addprefix $(QUAD_PARASITICS)/,$(SPEF_FILES))

top-parasitics: $(addprefix $(TOP_PARASITICS)/,$(SPEF_FILES))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

quad-synth: flow-src
	$(QUAD_FLOW) synth
	$(QUAD_FLOW) synth-report

# ORFS does not track its hooks and sourced constraints, so a stage whose
# own inputs changed starts the level again from that stage. ORFS does not
# track config.mk either: after a change to it, name the stage to restart
# from, as in 'make quad-route QUAD_FROM=cts'.
QUAD_FROM ?=
QUAD_SCRIPTS = $(MTR_ROOT)/flow/scripts
QUAD_FLOORPLAN_INPUTS = $(MTR_ROOT)/flow/mtr_quad/config.mk $(MTR_ROOT)/constraints/mtr_quad_func.sdc $(MTR_ROOT)/constraints/mtr_quad_flow.sdc \
                        $(addprefix $(QUAD_SCRIPTS)/,make_tracks.tcl fastroute.tcl scan_replace.tcl cut_rows.tcl \
                        mtr_quad_pins.tcl mtr_quad_macros.tcl mtr_quad_pdn.tcl scan_stitch.tcl global_connect.tcl)
QUAD_CTS_INPUTS       = $(addprefix $(QUAD_SCRIPTS)/,mtr_quad_pre_cts.tcl mtr_quad_post_cts.tcl post_cts.tcl)
QUAD_ROUTE_INPUTS     = $(addprefix $(QUAD_SCRIPTS)/,mtr_quad_pre_grt.tcl mtr_quad_fill.tcl mtr_quad_post_drt.tcl)

# $(call quad_restart,STAGE,INPUTS,CLEAN TARGETS)
# The stage and all after it are cleaned when the content of its hook
# scripts differs from that of the last build.
define quad_restart
	@mkdir -p $(QUAD_RESULTS); sum=$$(cat $(2) | sha256sum | cut -c1-16); stamp=$(QUAD_RESULTS)/.inputs_$(1); \
	if [ "$(QUAD_FROM)" = "$(1)" ] || [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	    $(QUAD_FLOW) $(3) && echo $$sum > $$stamp; fi
endef

flow-src:
	@mkdir -p $(FLOW_SRC)/rtl $(FLOW_SRC)/constraints
	@for dir in rtl constraints; do \
	    for file in $(MTR_ROOT)/$$dir/*.sv $(MTR_ROOT)/$$dir/*.sdc; do \
	        [ -f $$file ] || continue; \
	        cmp -s $$file $(FLOW_SRC)/$$dir/$$(basename $$file) || cp $$file $(FLOW_SRC)/$$dir/; \
	    done; \
	    for copy in $(FLOW_SRC)/$$dir/*; do \
	        [ -f $(MTR_ROOT)/$$dir/$$(basename $$copy) ] || rm -f $$copy; \
	    done; \
	done

quad-floorplan: quad-synth
	$(call quad_restart,floorplan,$(QUAD_FLOORPLAN_INPUTS),clean_floorplan clean_place clean_cts clean_route clean_finish)
	$(QUAD_FLOW) floorplan

quad-gp: quad-floorplan
	$(QUAD_FLOW) $(QUAD_RESULTS)/3_3_place_gp.odb

quad-place: quad-floorplan
	@if [ "$(QUAD_FROM)" = place ]; then $(QUAD_FLOW) clean_place clean_cts clean_route clean_finish; fi
	$(QUAD_FLOW) place

quad-cts: quad-place
	$(call quad_restart,cts,$(QUAD_CTS_INPUTS),clean_cts clean_route clean_finish)
	$(QUAD_FLOW) cts

# Global route with its repair and antenna repair, the stage at which
# routing ideas are judged
quad-grt: quad-cts
	$(call quad_restart,route,$(QUAD_ROUTE_INPUTS),clean_route clean_finish)
	$(QUAD_FLOW) grt

quad-route: quad-grt
	$(QUAD_FLOW) route

# Final database, netlist, DEF, SPEF and GDS
quad-final: quad-route
	$(QUAD_FLOW) finish

# Abstract of the partition after its clock tree, for a top that starts
# before the partition is routed. It writes the same files as quad-views,
# so it leaves the views of a routed partition in place.
quad-abstract: quad-cts
	@if [ -f $(QUAD_RESULTS)/6_final.odb ]; then echo "quad-abstract: routed views of $(QUAD_RESULTS) kept"; else \
	    $(QUAD_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=fast do-generate_abstract && \
	    $(QUAD_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=slow do-generate_abstract; fi

# Views of the routed partition: LEF and one Liberty file per corner. Each
# corner's Liberty is timed on sign-off's extraction of that corner
# (quad-parasitics below), and each corner is written in a session of its
# own, because with several corners loaded every view takes the slow
# clock-to-output. quad-views builds the partition first, quad-view-files
# writes the views of the partition as it stands and never starts the flow.
QUAD_VIEWS = $(MTR_ROOT)/flow/scripts/mtr_quad_views.tcl
quad-views: quad-eco
	$(MAKE) --no-print-directory -f $(MTR_ROOT)/flow/flow.mk quad-view-files

# Clock root balance at the slow corner and hold ECO at the fast corner on
# the routed partition, on sign-off's extraction. The eco variant's final
# database, netlist, DEF, SPEF and GDS replace those of the base, which
# every later step reads, and the stamp
# holds the content of that result, so a new layout from the flow runs the
# ECO again and the ECO's own result does not. The constraints do not
# change, so the base's 6_final.sdc stays.
QUAD_VARIANTS = $(QUAD_WORK)/results/ihp-sg13g2/mtr_quad
QUAD_ECO_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.def 6_final.spef

QUAD_ECO_SCRIPTS = $(MTR_ROOT)/flow/scripts/mtr_quad_balance.tcl $(MTR_ROOT)/flow/scripts/mtr_quad_eco.tcl

quad-eco: quad-final
	@sum=$$(cat $(QUAD_RESULTS)/6_final.odb $(QUAD_ECO_SCRIPTS) | sha256sum | cut -c1-16); \
	if [ "$(QUAD_FROM)" != "eco" ] && [ "$$(cat $(QUAD_RESULTS)/.inputs_eco 2>/dev/null)" = "$$sum" ]; then \
	    echo "quad-eco: up to date"; else \
	    $(MAKE) --no-print-directory -f $(MTR_ROOT)/flow/flow.mk quad-eco-round && \
	    for file in $(QUAD_ECO_FILES); do cp $(QUAD_VARIANTS)/eco/$$file $(QUAD_RESULTS)/$$file || exit 1; done && \
	    cat $(QUAD_RESULTS)/6_final.odb $(QUAD_ECO_SCRIPTS) | sha256sum | cut -c1-16 \
	        > $(QUAD_RESULTS)/.inputs_eco; fi

QUAD_BALANCE_NETS = $(QUAD_VARIANTS)/eco/6_0_balance_nets.txt

quad-eco-round: quad-parasitics
	rm -rf $(QUAD_VARIANTS)/eco
	MTR_ECO_FROM=$(QUAD_RESULTS) MTR_ECO_SPEF=$(QUAD_PARASITICS) MTR_BALANCE_NETS=$(QUAD_BALANCE_NETS) \
	    $(QUAD_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(MTR_ROOT)/flow/scripts/mtr_quad_balance.tcl RUN_LOG_NAME_STEM=6_0_balance
	MTR_ECO_ODB=$(QUAD_VARIANTS)/eco/6_0_balance.odb MTR_ECO_SPEF=$(QUAD_PARASITICS) \
	MTR_BALANCE_NETS=$(QUAD_BALANCE_NETS) MTR_ECO_HOLD_MARGIN=0.03 \
	    $(QUAD_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(MTR_ROOT)/flow/scripts/mtr_quad_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(QUAD_FLOW) FLOW_VARIANT=eco do-6_report do-gds

quad-view-files: quad-parasitics
	MTR_VIEW_SPEF=$(QUAD_PARASITICS)/$(SPEF_fast).spef \
	    $(QUAD_FLOW) run RUN_SCRIPT=$(QUAD_VIEWS) RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	MTR_VIEW_SPEF=$(QUAD_PARASITICS)/$(SPEF_typ).spef \
	    $(QUAD_FLOW) run RUN_SCRIPT=$(QUAD_VIEWS) RUN_LOG_NAME_STEM=views_typ CORNERS=typ
	MTR_VIEW_SPEF=$(QUAD_PARASITICS)/$(SPEF_slow).spef \
	    $(QUAD_FLOW) run RUN_SCRIPT=$(QUAD_VIEWS) RUN_LOG_NAME_STEM=views_slow CORNERS=slow

quad-clean:
	rm -rf $(QUAD_WORK)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's netlist needs no partition view, its database does. Yosys
# writes the black box's parameters on each partition instance, which the
# Verilog readers of OpenROAD and sign-off refuse, so they are dropped. The
# edit runs only on a netlist that still has them, because a newer netlist
# makes ORFS redo every stage.
top-synth: flow-src
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	if grep -q '^ *mtr_quad #($$' $(TOP_RESULTS)/1_2_yosys.v; then \
	    sed -i -E '/^ *mtr_quad #\($$/,/^ *\) u_quad[0-9]+ \($$/{/^ *mtr_quad #\($$/d;/^ *\./d;s/^ *\) (u_quad[0-9]+) \($$/  mtr_quad \1 (/}' \
	        $(TOP_RESULTS)/1_2_yosys.v; fi

# As for the partition, a stage starts again with every later one when the
# content of its hooks, its constraints or the partition views differs from
# the last build. The top reads the partition views of QUAD_RESULTS as they
# stand and never builds them. After a change to config.mk, name the stage
# to restart from, as in 'make top-route TOP_FROM=cts'.
TOP_FROM ?=
TOP_SCRIPTS = $(MTR_ROOT)/flow/scripts
TOP_FLOORPLAN_INPUTS = $(MTR_ROOT)/flow/mtr_top/config.mk $(MTR_ROOT)/constraints/mtr_top_func.sdc \
                       $(MTR_ROOT)/constraints/mtr_top_flow.sdc $(QUAD_RESULTS)/mtr_quad.lef \
                       $(addprefix $(TOP_SCRIPTS)/,make_tracks.tcl fastroute.tcl global_connect.tcl mtr_top_keep.tcl \
                       mtr_top_scan_replace.tcl mtr_top_pins.tcl mtr_top_macros.tcl mtr_top_rows.tcl mtr_top_channel_blockages.tcl \
                       mtr_top_pdn.tcl)
TOP_PLACE_INPUTS     = $(addprefix $(TOP_SCRIPTS)/,mtr_top_post_gpl.tcl mtr_top_pin_align.tcl mtr_top_port_buffers.tcl \
                       mtr_top_clock_cells.tcl mtr_top_scan_stitch.tcl)
TOP_CTS_INPUTS       = $(QUAD_RESULTS)/mtr_quad_slow.lib $(QUAD_RESULTS)/mtr_quad_fast.lib \
                       $(addprefix $(TOP_SCRIPTS)/,mtr_top_trunks.tcl mtr_top_post_cts.tcl mtr_top_pin_arrivals.tcl)
TOP_ROUTE_INPUTS     = $(addprefix $(TOP_SCRIPTS)/,mtr_top_pre_grt.tcl mtr_top_post_grt.tcl mtr_top_fill.tcl mtr_top_post_drt.tcl)

# $(call top_restart,STAGE,INPUTS,CLEAN TARGETS)
define top_restart
	@mkdir -p $(TOP_RESULTS); sum=$$(cat $(2) | sha256sum | cut -c1-16); stamp=$(TOP_RESULTS)/.inputs_$(1); \
	if [ "$(TOP_FROM)" = "$(1)" ] || [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	    $(TOP_FLOW) $(3) && echo $$sum > $$stamp; fi
endef

top-floorplan: top-synth
	$(call top_restart,floorplan,$(TOP_FLOORPLAN_INPUTS),clean_floorplan clean_place clean_cts clean_route clean_finish)
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(call top_restart,place,$(TOP_PLACE_INPUTS),clean_place clean_cts clean_route clean_finish)
	$(TOP_FLOW) place

# Clock trunks, leaf trees, root padding and repair after the tree
top-cts: top-place
	$(call top_restart,cts,$(TOP_CTS_INPUTS),clean_cts clean_route clean_finish)
	$(TOP_FLOW) cts

# Global route with its repair and the antenna measures, the stage at which
# routing is judged
top-grt: top-cts
	$(call top_restart,route,$(TOP_ROUTE_INPUTS),clean_route clean_finish)
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route

# Final database, netlist, DEF, SPEF and the GDS with the partitions merged
top-final: top-route
	$(TOP_FLOW) finish

# ECO on the routed top, in three rounds of one corner each. Sign-off
# extracts the layout, the ECO script repairs at one corner and routes the
# touched nets again, and the flow's final report makes 6_final of a new
# variant: eco_setup from base at the slow corner (slew and capacitance on
# the global-route estimate with 40 % margins, then setup), eco_size from
# eco_setup at the slow corner (setup by sizing alone, then tap padding, on
# the extraction), then eco from eco_size at the fast corner (partition pin
# lead of clk_smp, then hold). A tap gives back padding up to a launched
# slack of 0.05 ns only: on run t9e a trim to 0.1 ns (0.31 ns of padding at
# slow) made its registers the shift domain's earliest, 0.502 ns from the
# latest, which left no room for the pin lead. The eco
# variant is the top's result, with its GDS. The ECO runs again when the
# base layout, the script or the settings here change.
TOP_VARIANTS    = $(TOP_WORK)/results/ihp-sg13g2/mtr_top
TOP_FINAL       = $(TOP_VARIANTS)/eco
TOP_ECO_INPUTS  = $(TOP_RESULTS)/6_final.odb $(TOP_SCRIPTS)/mtr_top_eco.tcl $(MTR_ROOT)/flow/mtr_top/config.mk \
                  $(MTR_ROOT)/flow/flow.mk

# $(call top_eco_round,FROM,TO,CORNER,SETTINGS)
define top_eco_round
	$(SIGNOFF) run $(MTR_ROOT)/signoff/mtr_top.toml --only parasitics -D variant=$(1) -j $(FLOW_JOBS) \
	    --out $(MTR_ROOT)/build/signoff/mtr_top_$(1)_parasitics
	MTR_ECO_CORNER=$(3) MTR_ECO_FROM=$(TOP_VARIANTS)/$(1) MTR_ECO_SPEF=$(MTR_ROOT)/build/signoff/mtr_top_$(1)_parasitics/parasitics \
	MTR_ECO_SETUP_MARGIN=0.05 MTR_ECO_HOLD_MARGIN=0.05 MTR_ECO_TAP_MARGIN=0.05 MTR_ECO_TAP_FLOOR=0.3 \
	MTR_ECO_PIN_LEAD=0.0 MTR_ECO_PIN_LEAD_MAX=0.1 \
	    $(TOP_FLOW) FLOW_VARIANT=$(2) $(4) run RUN_SCRIPT=$(TOP_SCRIPTS)/mtr_top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_FLOW) FLOW_VARIANT=$(2) do-6_report
endef

top-eco: top-final
	@sum=$$(cat $(TOP_ECO_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$(TOP_FROM)" != "eco" ] && [ "$$(cat $(TOP_FINAL)/.inputs_eco 2>/dev/null)" = "$$sum" ] && \
	    [ -f $(TOP_FINAL)/6_final.gds ]; then echo "top-eco: up to date"; else \
	    rm -rf $(TOP_VARIANTS)/eco_setup $(TOP_VARIANTS)/eco_size $(TOP_FINAL) && \
	    $(MAKE) -f $(MTR_ROOT)/flow/flow.mk top-eco-rounds && \
	    echo $$sum > $(TOP_FINAL)/.inputs_eco; fi

top-eco-rounds:
	$(call top_eco_round,base,eco_setup,slow,CAP_MARGIN=40 SLEW_MARGIN=40)
	$(call top_eco_round,eco_setup,eco_size,slow,MTR_ECO_SIZING=1 MTR_ECO_SIZING_MARGIN=0.3)
	$(call top_eco_round,eco_size,eco,fast)
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds

top-clean:
	rm -rf $(TOP_WORK)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed partition
check-floorplan:
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies on the placed partition. CI_ODB and CI_SDC point
# the check at another database or constraint file.
ci-quad-check:
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check

# Partition utilization of the routed database, 50 to 54 %
quad-utilization:
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization

# Insertion delay and skew of the three clocks at both corners, in both modes
quad-clocks: quad-parasitics
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_func CLOCK_MODE=func \
	    CLOCK_SPEF_DIR=$(QUAD_PARASITICS)
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_shift CLOCK_MODE=shift \
	    CLOCK_SPEF_DIR=$(QUAD_PARASITICS)

# The CI runs the partition through placement and stops on any failure of
# either check.
ci-quad-place: quad-place
	$(MAKE) -f $(MTR_ROOT)/flow/flow.mk ci-quad-check check-floorplan
