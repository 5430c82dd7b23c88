# ============================================================================
# Makefile   Build of grapnel_mod from RTL to placed database
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk

OUT      := $(FLOW_OUT)
LOGS     := $(OUT)/logs
SYNTH    := build/synth
OPENROAD := openroad -no_init -no_splash -exit
TAPS     ?= 2
PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
export TAPS

.PHONY: ci ci-function ci-bench ci-coverage ci-mutants ci-checks fourstate check-slvt check-metal-rules-bad metal-rules all kit synth floorplan pdn gpl place cts repair grt route eco final views \
        views-lib views-sdc views-lef views-netlist views-spef views-gds check-lef check-abstract check-abstract-bad \
        ir ci-flow early check-floorplan scan-shift scan-shift-bad signoff signoff-scripts \
        check-floorplan-bad check-flow-bad clean-flow FORCE

all: final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes, because the
# build folder is shared between checkouts and file dates mean nothing there.
# Each stamp holds the md5 of the stage's files, its settings and the stamp of
# the stage before, and is rewritten only when that sum changes.
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | tail -1) $(shell yosys -V 2>/dev/null)

define update_stamp
mkdir -p $(@D)
{ md5sum $(1); \
  printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') '$(TOOL_VERSIONS)'; \
  cat /dev/null $(3); } | md5sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
mkdir -p $(LOGS) $(OUT)/reports
start=$$SECONDS; $(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log; \
echo "$(2) took $$((SECONDS - start)) s" | tee -a $(LOGS)/$(2).log
endef

KIT_FILES    = $(KIT_DIR)/kit.sha256 $(KIT_DIR)/lefs.txt $(KIT_DIR)/libs_SS.txt \
               $(KIT_DIR)/libs_TT.txt $(KIT_DIR)/libs_FF.txt $(KIT_DIR)/tap.txt \
               $(KIT_DIR)/dont_use.txt
COMMON_FILES = flow/common.tcl $(KIT_FILES)
COMMON_VARS  = DESIGN THREADS PLACE_CORNER

# ----------------------------------------------------------------------------
# Kit and synthesis
# ----------------------------------------------------------------------------

kit:
	python3 flow/kit_filter.py

synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/$(DESIGN).md5: FORCE | kit
	$(call update_stamp,flow/synth.tcl $(wildcard rtl/*.v) design.json $(KIT_FILES),TAPS)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/$(DESIGN).md5
	mkdir -p $(SYNTH)
	yosys -c flow/synth.tcl 2>&1 | tee $(SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

FLOORPLAN_VARS = CORE_WIDTH CORE_HEIGHT CORE_MARGIN NORTH_MARGIN PLACE_SITE MACRO_CHANNEL \
                 MACRO_PIN_HALO MACRO_HALO ROW_MIN_WIDTH TAP_DISTANCE \
                 PIN_LAYER_HOR PIN_LAYER_VER
PDN_VARS       = $(filter PDN_%,$(.VARIABLES))
PLACE_VARS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                 PLACE_DENSITY SETUP_TARGET_PS PIN_LAYER_HOR PIN_LAYER_VER \
                 SCAN_EN_BUFFER SCAN_EN_FANOUT
SDC_FILES      = $(sort $(SDC_FUNC) $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

$(OUT)/1_synth.md5: FORCE $(SYNTH_NETLIST) | kit
	$(call update_stamp,flow/import.tcl $(COMMON_FILES) $(SYNTH_NETLIST),$(COMMON_VARS))

$(OUT)/1_synth.odb: $(OUT)/1_synth.md5 $(SYNTH_NETLIST)
	$(call run_stage,flow/import.tcl,1_synth)

$(OUT)/2_floorplan.md5: FORCE $(OUT)/1_synth.md5
	$(call update_stamp,flow/floorplan.tcl flow/pins.tcl $(COMMON_FILES) \
	  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl,$(COMMON_VARS) $(FLOORPLAN_VARS),$(OUT)/1_synth.md5)

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.md5 $(OUT)/1_synth.odb
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

$(OUT)/3_pdn.md5: FORCE $(OUT)/2_floorplan.md5
	$(call update_stamp,flow/pdn.tcl $(COMMON_FILES),$(COMMON_VARS) $(PDN_VARS),$(OUT)/2_floorplan.md5)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.md5 $(OUT)/2_floorplan.odb
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(OUT)/4_1_gpl.md5: FORCE $(OUT)/3_pdn.md5
	$(call update_stamp,flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl $(SCAN_SCRIPT) $(SDC_FILES) $(COMMON_FILES) \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl,$(COMMON_VARS) $(PLACE_VARS),$(OUT)/3_pdn.md5)

$(OUT)/4_1_gpl.odb: $(OUT)/4_1_gpl.md5 $(OUT)/3_pdn.odb
	$(call run_stage,flow/place.tcl,4_1_gpl)

$(OUT)/4_2_place.md5: FORCE $(OUT)/4_1_gpl.md5
	$(call update_stamp,flow/detail_place.tcl flow/scan_enable.tcl flow/layout_image.py $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS),$(OUT)/4_1_gpl.md5)

$(OUT)/4_2_place.odb: $(OUT)/4_2_place.md5 $(OUT)/4_1_gpl.odb
	$(call run_stage,flow/detail_place.tcl,4_2_place)
	$(PYTHON) flow/layout_image.py $(OUT)/4_2_place.def $(KIT_DIR)/lefs.txt $(OUT)/placed.png

CTS_VARS    = TRUNK_FIRST TRUNK_STEP TRUNK_BUFFER CTS_ROOT_BUFFER GATE_FANOUT GATE_DIAMETER \
              CLOCK_RC_LAYERS MACRO_CLOCK_BUFFER MACRO_CLOCK_STAGES
REPAIR_VARS = SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT CLOCK_RC_LAYERS
ROUTE_VARS  = ROUTE_ADJUSTMENT ROUTE_THREADS

$(OUT)/5_1_cts.md5: FORCE $(OUT)/4_2_place.md5
	$(call update_stamp,flow/cts.tcl flow/scan_enable.tcl scripts/clock_report.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(CTS_VARS),$(OUT)/4_2_place.md5)

$(OUT)/5_1_cts.odb: $(OUT)/5_1_cts.md5 $(OUT)/4_2_place.odb
	$(call run_stage,flow/cts.tcl,5_1_cts)

$(OUT)/5_2_repair.md5: FORCE $(OUT)/5_1_cts.md5
	$(call update_stamp,flow/repair.tcl flow/repair_shift.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(REPAIR_VARS),$(OUT)/5_1_cts.md5)

# Functional repair first, then hold in scan shift on its result
$(OUT)/5_2_repair.odb: $(OUT)/5_2_repair.md5 $(OUT)/5_1_cts.odb
	$(call run_stage,flow/repair.tcl,5_2_func)
	$(call run_stage,flow/repair_shift.tcl,5_2_repair)

$(OUT)/5_3_grt.md5: FORCE $(OUT)/5_2_repair.md5
	$(call update_stamp,flow/global_route.tcl scripts/clock_report.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(REPAIR_VARS) $(ROUTE_VARS),$(OUT)/5_2_repair.md5)

$(OUT)/5_3_grt.odb: $(OUT)/5_3_grt.md5 $(OUT)/5_2_repair.odb
	$(call run_stage,flow/global_route.tcl,5_3_grt)

$(OUT)/5_4_route.md5: FORCE $(OUT)/5_3_grt.md5
	$(call update_stamp,flow/detail_route.tcl $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(ROUTE_VARS),$(OUT)/5_3_grt.md5)

# Detailed routing runs on its own pinned thread count.
$(OUT)/5_4_route.odb: $(OUT)/5_4_route.md5 $(OUT)/5_3_grt.odb
	$(call run_stage,flow/detail_route.tcl,5_4_route,THREADS=$(ROUTE_THREADS))

ECO_VARS = ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS CLOCK_RC_LAYERS

$(OUT)/5_5_eco.md5: FORCE $(OUT)/5_4_route.md5
	$(call update_stamp,flow/eco_extract.tcl flow/eco.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(ECO_VARS),$(OUT)/5_4_route.md5)

# Extraction in a session of its own, because it rewrites the wires' patches.
# A route that stops with DRT-1231 is run again in a new session with the
# pin's net listed for rerouting, up to three attempts.
$(OUT)/5_5_eco.odb: $(OUT)/5_5_eco.md5 $(OUT)/5_4_route.odb
	$(call run_stage,flow/eco_extract.tcl,5_5_extract)
	rm -f $(OUT)/5_5_eco.reroute
	for attempt in 1 2 3; do \
	  log=$(LOGS)/5_5_eco_$$attempt.log; \
	  if THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $$log; then \
	    cp $$log $(LOGS)/5_5_eco.log; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/\([^/ ]*\) does not have access point.*/\1 \2/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "5_5_eco attempt $$attempt: $$pin lost its access point" | tee -a $(LOGS)/5_5_eco_attempts.log; \
	  echo "$$pin" >> $(OUT)/5_5_eco.reroute; \
	done; \
	exit 1

$(OUT)/6_final.md5: FORCE $(OUT)/5_5_eco.md5
	$(call update_stamp,flow/final.tcl flow/stream.py flow/layout_image.py $(KIT_DIR)/gds.txt $(COMMON_FILES),$(COMMON_VARS),$(OUT)/5_5_eco.md5)

$(OUT)/6_final.odb: $(OUT)/6_final.md5 $(OUT)/5_5_eco.odb
	$(call run_stage,flow/final.tcl,6_final)
	$(PYTHON) flow/stream.py $(OUT)/6_final.def $(KIT_DIR)/lefs.txt $(KIT_DIR)/gds.txt $(DESIGN) $(OUT)/6_final.gds \
	  2>&1 | tee $(LOGS)/6_stream.log
	$(PYTHON) flow/layout_image.py $(OUT)/6_final.def $(KIT_DIR)/lefs.txt $(OUT)/final.png

cts: $(OUT)/5_1_cts.odb
repair: $(OUT)/5_2_repair.odb
grt: $(OUT)/5_3_grt.odb
route: $(OUT)/5_4_route.odb
eco: $(OUT)/5_5_eco.odb
final: $(OUT)/6_final.odb

floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
gpl: $(OUT)/4_1_gpl.odb
place: $(OUT)/4_2_place.odb

# A report, run on request
ir: $(OUT)/4_2_place.odb
	$(call run_stage,flow/ir_estimate.tcl,ir)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Hand-off views, each from the final database. A timing model needs the
# slews of its mode and corner first, and every model has a session of its
# own. The SS sessions of the slews also write the resolved SDC of each mode.
VIEW_DIR    := $(OUT)/views
ABSTRACT    := $(OUT)/abstract
VIEW_MODELS := func_SS func_TT func_FF scan_shift_SS scan_shift_FF
VIEW_INPUTS  = flow/sdc_filter.tcl $(SDC_FILES) $(COMMON_FILES)

# The slews and the flat side of the abstract check are kept, so that
# nothing is redone for want of them.
.SECONDARY: $(foreach model,$(VIEW_MODELS),$(ABSTRACT)/$(DESIGN)_$(model).slews $(ABSTRACT)/check/$(model)/flat.txt)

# $(1) mode and corner, as in scan_shift_FF, $(2) prefix of the settings
view_settings = $(or $(2),VIEW)_MODE=$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)) $(or $(2),VIEW)_CORNER=$(lastword $(subst _, ,$(1)))

$(ABSTRACT)/$(DESIGN)_%_SS.slews $(VIEW_DIR)/$(DESIGN)_%.sdc: $(OUT)/6_final.odb flow/views_environment.tcl $(VIEW_INPUTS)
	mkdir -p $(ABSTRACT) $(VIEW_DIR)
	$(call run_stage,flow/views_environment.tcl,views_environment_$*_SS,VIEW_MODE=$* VIEW_CORNER=SS)

$(ABSTRACT)/$(DESIGN)_%.slews: $(OUT)/6_final.odb flow/views_environment.tcl $(VIEW_INPUTS)
	mkdir -p $(ABSTRACT) $(VIEW_DIR)
	$(call run_stage,flow/views_environment.tcl,views_environment_$*,$(call view_settings,$*))

# The max library holds the latest clock-to-output arcs, the min library the
# earliest. Both come from one session.
$(VIEW_DIR)/$(DESIGN)_%_max.lib $(VIEW_DIR)/$(DESIGN)_%_min.lib: $(ABSTRACT)/$(DESIGN)_%.slews flow/views.tcl $(VIEW_INPUTS)
	$(call run_stage,flow/views.tcl,views_$*,$(call view_settings,$*))

# The constraints keep their folder, because func.sdc and scan_shift.sdc
# source constraints/common.sdc by that path.
$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).lef: $(OUT)/6_final.odb flow/abstract_lef.tcl $(COMMON_FILES)
	mkdir -p $(VIEW_DIR)
	$(call run_stage,flow/abstract_lef.tcl,views_lef)

# $(1) file of the final stage, $(2) view
define copy_view
mkdir -p $(VIEW_DIR)
cp $(OUT)/$(1) $(2).partial
mv $(2).partial $(2)
endef

$(VIEW_DIR)/$(DESIGN).v: $(OUT)/6_final.odb
	$(call copy_view,6_final.v,$@)

$(VIEW_DIR)/$(DESIGN)_pg.v: $(OUT)/6_final.odb
	$(call copy_view,6_final_pg.v,$@)

$(VIEW_DIR)/$(DESIGN).spef: $(OUT)/6_final.odb
	$(call copy_view,6_final.spef,$@)

$(VIEW_DIR)/$(DESIGN).gds: $(OUT)/6_final.odb
	$(call copy_view,6_final.gds,$@)

views-lib: $(foreach model,$(VIEW_MODELS),$(VIEW_DIR)/$(DESIGN)_$(model)_max.lib $(VIEW_DIR)/$(DESIGN)_$(model)_min.lib)
views-sdc: $(foreach mode,func scan_shift,$(VIEW_DIR)/$(DESIGN)_$(mode).sdc) \
           $(foreach name,func common scan_shift,$(VIEW_DIR)/constraints/$(name).sdc)
views-lef: $(VIEW_DIR)/$(DESIGN).lef
views-netlist: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_pg.v
views-spef: $(VIEW_DIR)/$(DESIGN).spef
views-gds: $(VIEW_DIR)/$(DESIGN).gds

views: views-lib views-sdc views-lef views-netlist views-spef views-gds check-lef check-abstract check-abstract-bad

# The floorplan database is read, not made, so that the views need nothing
# but the final stage.
check-lef: $(VIEW_DIR)/$(DESIGN).lef
	mkdir -p $(LOGS)
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/6_final.odb FLOORPLAN_LEF=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_lef.log

# Every model against the flat netlist in its mode and corner. The flat side
# is timed once and kept, the model side on every run.
CHECK_ABSTRACT := $(ABSTRACT)/check

# $(1) model, $(2) max library, $(3) min library, $(4) log
define check_model
CHECK_SIDE=model CHECK_DIR=$(CHECK_ABSTRACT)/$(1) $(call view_settings,$(1),CHECK) \
  ABSTRACT_MAX_LIB=$(2) ABSTRACT_MIN_LIB=$(3) ABSTRACT_LEF=$(VIEW_DIR)/$(DESIGN).lef \
  $(OPENROAD) scripts/check_abstract.tcl > $(4) 2>&1
endef

$(CHECK_ABSTRACT)/%/flat.txt: $(OUT)/6_final.odb $(ABSTRACT)/$(DESIGN)_%.slews scripts/check_abstract.tcl $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	CHECK_SIDE=flat CHECK_DIR=$(@D) $(call view_settings,$*,CHECK) SLEWS=$(ABSTRACT)/$(DESIGN)_$*.slews \
	  FLAT_NETLIST=$(OUT)/6_final.v FLAT_SPEF=$(OUT)/6_final.spef \
	  $(OPENROAD) scripts/check_abstract.tcl 2>&1 | tee $(LOGS)/check_abstract_flat_$*.log

check-abstract-%: $(CHECK_ABSTRACT)/%/flat.txt $(VIEW_DIR)/$(DESIGN)_%_max.lib $(VIEW_DIR)/$(DESIGN)_%_min.lib $(VIEW_DIR)/$(DESIGN).lef
	$(call check_model,$*,$(VIEW_DIR)/$(DESIGN)_$*_max.lib,$(VIEW_DIR)/$(DESIGN)_$*_min.lib,$(LOGS)/check_abstract_$*.log) \
	  || { cat $(LOGS)/check_abstract_$*.log; exit 1; }
	grep -E '^(PASS|FAIL) +summary|^check_abstract' $(LOGS)/check_abstract_$*.log

check-abstract: $(foreach model,$(VIEW_MODELS),check-abstract-$(model))

# Two models that must be rejected: the form of release 1.0, whose latest
# clock-to-output arcs served hold as well, at FF; and one whose input
# rpt_valid lost its setup and hold arcs, at SS.
BAD_ABSTRACT  = $(BAD)/abstract

check-abstract-bad: $(CHECK_ABSTRACT)/func_FF/flat.txt $(CHECK_ABSTRACT)/func_SS/flat.txt views-lib $(VIEW_DIR)/$(DESIGN).lef
	rm -rf $(BAD_ABSTRACT)
	mkdir -p $(BAD_ABSTRACT)
	if $(call check_model,func_FF,$(VIEW_DIR)/$(DESIGN)_func_FF_max.lib,$(VIEW_DIR)/$(DESIGN)_func_FF_max.lib,$(BAD_ABSTRACT)/latest.log); then \
	  echo "check_abstract passed latest clock-to-output arcs for hold"; exit 1; fi
	grep -m 3 -E '^FAIL +hold +[^ ]+ func FF .* ps optimistic$$' $(BAD_ABSTRACT)/latest.log
	echo "check_abstract rejected the latest arcs for hold as expected"
	for bound in max min; do \
	  SOURCE_LIB=$(VIEW_DIR)/$(DESIGN)_func_SS_$$bound.lib TARGET_LIB=$(BAD_ABSTRACT)/$(DESIGN)_func_SS_$$bound.lib DROP_PIN=rpt_valid \
	    $(OPENROAD) tests/cases/drop_arcs.tcl; \
	done
	if $(call check_model,func_SS,$(BAD_ABSTRACT)/$(DESIGN)_func_SS_max.lib,$(BAD_ABSTRACT)/$(DESIGN)_func_SS_min.lib,$(BAD_ABSTRACT)/dropped.log); then \
	  echo "check_abstract passed a model without the arcs of rpt_valid"; exit 1; fi
	grep -E '^FAIL +setup +rpt_valid func SS timed in the flat netlist only' $(BAD_ABSTRACT)/dropped.log
	echo "check_abstract rejected the model without the arcs of rpt_valid as expected"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(OUT)/4_1_gpl.odb

check-floorplan: $(OUT)/2_floorplan.odb $(CHECK_DB)
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(CHECK_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

EARLY_CONFIG ?= signoff/$(DESIGN).toml

early: $(OUT)/4_1_gpl.odb
	signoff run $(EARLY_CONFIG) --early $(OUT)/4_1_gpl.odb --out build/signoff/early

# CI's flow slot runs on the derivative (flow/compact.mk).
ci-flow: compact-ci

# Each check must be seen to fail on a bad input. These targets build the bad
# input from a case in tests/cases and pass only when the check rejects it
# with the expected message.
BAD := $(OUT)/bad

# $(1) case, $(2) stage script, $(3) expected message, $(4) environment
define expect_failure
if $(4) FLOW_OUT=$(BAD)/$(1) $(OPENROAD) $(2) > $(BAD)/$(1)/run.log 2>&1; then \
  echo "$(1): the flow passed a bad input"; exit 1; fi
grep -E '$(3)' $(BAD)/$(1)/run.log
echo "$(1): rejected as expected"
endef

check-flow-bad: $(OUT)/1_synth.odb $(OUT)/3_pdn.odb
	rm -rf $(BAD)/unmatched $(BAD)/unconstrained $(BAD)/floating $(BAD)/outside
	mkdir -p $(BAD)/unmatched $(BAD)/unconstrained $(BAD)/floating $(BAD)/outside
	cp $(OUT)/3_pdn.odb $(BAD)/unmatched/3_pdn.odb
	$(call expect_failure,unmatched,flow/place.tcl,constraint objects in .* match nothing,SDC_FUNC=tests/cases/unmatched.sdc)
	cp $(OUT)/3_pdn.odb $(BAD)/unconstrained/3_pdn.odb
	$(call expect_failure,unconstrained,flow/place.tcl,unconstrained endpoints,SDC_FUNC=tests/cases/unconstrained.sdc)
	SOURCE_DB=$(OUT)/3_pdn.odb TARGET_DB=$(BAD)/floating/3_pdn.odb $(OPENROAD) tests/cases/float_supply.tcl
	$(call expect_failure,floating,flow/place.tcl,supply pins on no supply net,)
	cp $(OUT)/1_synth.odb $(BAD)/outside/1_synth.odb
	$(call expect_failure,outside,flow/floorplan.tcl,illegal macro placement,CORE_WIDTH=120)

check-floorplan-bad: $(OUT)/2_floorplan.odb $(OUT)/4_1_gpl.odb
	mkdir -p $(BAD)
	SOURCE_DB=$(OUT)/4_1_gpl.odb TARGET_DB=$(BAD)/rotated.odb $(OPENROAD) tests/cases/rotate_macro.tcl
	if FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(BAD)/rotated.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -E '^FAIL +orientation' $(BAD)/check_floorplan.log
	echo "check_floorplan rejected the rotated macro as expected"
	SOURCE_DB=$(OUT)/4_1_gpl.odb TARGET_DB=$(BAD)/wide_margin.odb $(OPENROAD) tests/cases/release_die.tcl
	if FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(BAD)/wide_margin.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/check_floorplan_die.log 2>&1; then \
	  echo "check_floorplan passed a die with the west margin on the north side"; exit 1; fi
	grep -E '^FAIL +aspect .*, 1\.48[0-9]{2} for the die of' $(BAD)/check_floorplan_die.log
	echo "check_floorplan rejected the die with the west margin on the north side as expected"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_CHAINS := $(OUT)/reports/scan_chains.txt

# $(1) database, $(2) netlist
define write_netlist
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2).partial | $(OPENROAD) > $(2).log 2>&1
mv $(2).partial $(2)
endef

scan-shift: $(OUT)/4_1_gpl.odb
	rm -rf $(OUT)/scan
	mkdir -p $(OUT)/scan $(LOGS)
	$(call write_netlist,$(OUT)/4_1_gpl.odb,$(OUT)/scan/4_1_gpl.v)
	scripts/scan_shift_sim.sh $(OUT)/scan/4_1_gpl.v $(OUT)/scan $(SCAN_CHAINS) 2>&1 | tee $(LOGS)/scan_shift.log

scan-shift-bad: $(OUT)/2_floorplan.odb $(OUT)/4_1_gpl.odb
	rm -rf $(BAD)/broken_chain
	mkdir -p $(BAD)/broken_chain
	SOURCE_DB=$(OUT)/4_1_gpl.odb TARGET_DB=$(BAD)/broken_chain/4_1_gpl.odb $(OPENROAD) tests/cases/broken_chain.tcl
	$(call write_netlist,$(BAD)/broken_chain/4_1_gpl.odb,$(BAD)/broken_chain/4_1_gpl.v)
	if scripts/scan_shift_sim.sh $(BAD)/broken_chain/4_1_gpl.v $(BAD)/broken_chain $(SCAN_CHAINS) \
	  > $(BAD)/broken_chain/run.log 2>&1; then \
	  echo "scan_shift_sim passed a broken chain"; exit 1; fi
	grep -E '^SCAN FAIL chain 3 has [0-9]+ flops, stitched [0-9]+' $(BAD)/broken_chain/run.log
	if FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(BAD)/broken_chain/4_1_gpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/broken_chain/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a broken chain"; exit 1; fi
	grep -E '^FAIL +chains +[0-9]+ of [0-9]+ scan flops on a chain' $(BAD)/broken_chain/check_floorplan.log
	echo "scan_shift_sim and check_floorplan rejected the broken chain as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The installed sign-off command on the final database, and beside it the
# checks that it does not make: the shift simulation on the final netlist,
# the four-state reset run, clk_sym insertion and skew on extracted wires,
# the floorplan, scan and utilization targets, and the SLVT ban.
FINAL := $(OUT)/scan_final

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
CHECKPOINTS   := 1_synth 2_floorplan 3_pdn 4_1_gpl 4_2_place 5_1_cts 5_2_func 5_2_repair \
                 5_3_grt 5_4_route 5_5_eco 6_final

signoff: final views signoff-scripts
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)
	$(MAKE) --no-print-directory metal-rules

# The kit's metal rules that the flow's deck leaves out, over the whole die.
# It runs after the sign-off command, since it fails on the router's gaps at
# short edges on M1 and M3 (runs/rules.rst).
metal-rules: $(OUT)/6_final.odb
	mkdir -p $(LOGS) $(OUT)/reports
	$(PYTHON) scripts/check_metal_rules.py $(OUT)/6_final.gds $(DESIGN) $(OUT)/reports/metal_rules.txt \
	  2>&1 | tee $(LOGS)/metal_rules_final.log

signoff-scripts: final fourstate
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	scripts/scan_shift_sim.sh $(OUT)/6_final.v $(FINAL) $(SCAN_CHAINS) 2>&1 | tee $(LOGS)/scan_shift_final.log
	CLOCK_DB=$(OUT)/6_final.odb CLOCK_SPEF=$(OUT)/6_final.spef \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_final.log
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/6_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log
	scripts/check_no_slvt.sh $(SYNTH_NETLIST) $(OUT)/6_final.v $(foreach stage,$(CHECKPOINTS),$(OUT)/$(stage).odb) \
	  2>&1 | tee $(LOGS)/slvt_final.log

clean-flow:
	rm -rf $(OUT)

# ----------------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------------

# The functional ECO of release 1.1 (eco/) is part of the sources now. Its
# rules in eco/eco.mk patch the release 1.0.1 sources and run at commit
# 87a84c4, so they are left out of this build.

# ----------------------------------------------------------------------------
# Release 2.0 derivative
# ----------------------------------------------------------------------------

include flow/compact.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The sign-off groups run beside the flow, each in a folder of its own.
# Thread counts are pinned so that the whole stays within 15 cores: the
# flow's 4, bench 3, coverage 3, mutants 4, and one for the short checks.
CI_JOBS := 5

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-function ci-flow ci-checks

ci-function: ci-bench ci-coverage ci-mutants

ci-bench: kit
	signoff run signoff/$(DESIGN)_c.toml --only lock,design,bench -j 3 --out build/signoff/ci_bench

ci-coverage: kit
	signoff run signoff/$(DESIGN)_c.toml --only coverage -j 3 --out build/signoff/ci_coverage

ci-mutants: kit
	signoff run signoff/$(DESIGN)_c.toml --only mutants -j 4 --out build/signoff/ci_mutants

fourstate:
	scripts/fourstate.sh
	tests/fourstate/target_without_reset.sh

check-slvt: $(SYNTH_NETLIST) $(OUT)/4_1_gpl.odb
	scripts/check_no_slvt.sh $(SYNTH_NETLIST) $(OUT)/4_1_gpl.odb
	if scripts/check_no_slvt.sh tests/cases/slvt_cell.v; then \
	  echo "check_no_slvt passed a netlist with an SLVT cell"; exit 1; fi
	echo "check_no_slvt rejected the SLVT cell as expected"

# The metal rules check on a block drawn exactly at the rules, which must
# pass, and on the same block with four gaps and widths inside them
# (tests/cases/metal_rules_near.py).
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

check-metal-rules-bad:
	rm -rf $(BAD)/metal_rules
	mkdir -p $(BAD)/metal_rules
	$(PYTHON) tests/cases/metal_rules_near.py $(CELL_GDS) $(BAD)/metal_rules/at.gds at
	$(PYTHON) scripts/check_metal_rules.py $(BAD)/metal_rules/at.gds metal_rules_near \
	  > $(BAD)/metal_rules/at.log 2>&1 || { cat $(BAD)/metal_rules/at.log; \
	  echo "check_metal_rules failed a block drawn at the rules"; exit 1; }
	grep -E '^PASS metal rules: 0 markers by routed metal' $(BAD)/metal_rules/at.log
	$(PYTHON) tests/cases/metal_rules_near.py $(CELL_GDS) $(BAD)/metal_rules/near.gds near
	if $(PYTHON) scripts/check_metal_rules.py $(BAD)/metal_rules/near.gds metal_rules_near \
	  > $(BAD)/metal_rules/near.log 2>&1; then \
	  echo "check_metal_rules passed gaps and a width inside the rules"; exit 1; fi
	grep -E '^FAIL M2\.S\.2 tip to side.*: 1 by routed metal' $(BAD)/metal_rules/near.log
	grep -E '^FAIL M2\.S\.4 tip to tip.*: 1 by routed metal' $(BAD)/metal_rules/near.log
	grep -E '^FAIL M3\.S\.3 tip to tip.*: 1 by routed metal' $(BAD)/metal_rules/near.log
	grep -E '^ +M5\.W\.3 at 9\.024 5\.000 um, 48 nm' $(BAD)/metal_rules/near.log
	grep -E '^FAIL metal rules: 4 markers by routed metal' $(BAD)/metal_rules/near.log
	echo "check_metal_rules rejected the gaps and the width inside the rules as expected"

# The SLVT check runs in the flow slot, on the derivative's netlist and
# placement.
ci-checks: fourstate check-metal-rules-bad
