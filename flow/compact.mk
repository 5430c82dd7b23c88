# ============================================================================
# compact.mk   Release 2.0: the compact derivative grapnel_mod_c
# ============================================================================

# The block in a smaller outline, with spare cells and decap in its base
# layers. The release stage scripts run unchanged with the
# derivative's settings; what the releases lack (spares, the renaming of the
# macro clock buffers, decap and the free-site reports) are stages of the
# derivative only. A release stage whose output a derivative stage edits runs
# in a side folder beside the derivative's own, so that every stage writes a
# file of its own.

C        := build/compact
C_OUT    := $(C)/flow
C_LOGS   := $(C_OUT)/logs
C_BAD    := $(C_OUT)/bad
C_NETLIST = $(SYNTH)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The outline follows from 65% starting utilization by the method of the
# release outline, with the release 1.1 netlist (47,470 cells, 5,893 flops)
# and lines for spares and decap:
#
#   synthesized cells                                      6,091 um2
#   scan flops, 5,893 x (0.3645 - 0.2916)                    430 um2
#   SRAM input hold cells, 6,000 x 0.0729                    437 um2
#   clock tree, 300 buffers x 0.13                            40 um2
#   tap and end cells, 2,100 x 0.0292                         61 um2
#   spare clusters, 54 x 1.633                                88 um2
#   decap                                                    115 um2
#   eight macros                                           7,639 um2
#   total                                                 14,901 um2
#
# 14,901 / 0.65 = 22,925 um2, so at 1.5 : 1 the core is 185.4 x 123.6 um.
# Rounded as the release outline to a row count of 4 modulo 8, 460 rows give
# 186.300 x 124.200 um (23,138 um2, 64.4%) and a die of 190.620 x 128.520 um,
# 24,499 um2. The allowance that the floorplan check adds is everything
# that comes after the floorplan: scan, hold cells, tree, spares and decap.
C_CORE_WIDTH     = 186.300
C_CORE_HEIGHT    = 124.200
C_TARGET_UTIL    = 65
C_UTIL_ALLOWANCE = 1110

# Spare clusters on a grid of about 18 um, each point moved to the nearest
# row within half a pitch
C_SPARE_PITCH    = 18
# Units see the clusters within this distance of their cells' middle 80%
C_SPARE_REACH    = 10

# Decap: regions of 20 um, the pin side of every macro kept free for 10 um
# past its keep-out, gaps under 30 um between macros kept free, sized for a
# local droop of 10% at 0.7 V, and stopped at 64.5% placed utilization so
# that the post-route round keeps 0.5% of the core below the 65% ceiling.
C_DECAP_REGION     = 20
C_DECAP_PIN_BAND   = 22
C_DECAP_NARROW_GAP = 30
C_DECAP_DROOP_PCT  = 10
C_DECAP_SUPPLY_V   = 0.7
C_DECAP_UTIL_LIMIT = 64.5

C_FLOORPLAN_VARS = $(filter-out CORE_WIDTH CORE_HEIGHT,$(FLOORPLAN_VARS)) C_CORE_WIDTH C_CORE_HEIGHT
C_SPARE_VARS     = C_SPARE_PITCH
C_DECAP_VARS     = C_DECAP_REGION C_DECAP_PIN_BAND C_DECAP_NARROW_GAP C_DECAP_DROOP_PCT \
                   C_DECAP_SUPPLY_V C_DECAP_UTIL_LIMIT

# The settings as the stage and check scripts read them
C_SETTINGS = SYNTH_NETLIST=$(C_NETLIST) CORE_WIDTH=$(C_CORE_WIDTH) CORE_HEIGHT=$(C_CORE_HEIGHT) \
             TARGET_UTIL=$(C_TARGET_UTIL) UTIL_ALLOWANCE=$(C_UTIL_ALLOWANCE) SPARES=1 DECAP=1 \
             SPARE_PITCH=$(C_SPARE_PITCH) SPARE_REACH=$(C_SPARE_REACH) \
             DECAP_REGION=$(C_DECAP_REGION) DECAP_PIN_BAND=$(C_DECAP_PIN_BAND) \
             DECAP_NARROW_GAP=$(C_DECAP_NARROW_GAP) DECAP_DROOP_PCT=$(C_DECAP_DROOP_PCT) \
             DECAP_SUPPLY_V=$(C_DECAP_SUPPLY_V) DECAP_UTIL_LIMIT=$(C_DECAP_UTIL_LIMIT)
C_ENV = FLOW_OUT=$(C_OUT) $(C_SETTINGS)

.PHONY: compact compact-map compact-map-grt compact-place compact-grt compact-route compact-final compact-views compact-scripts \
        compact-spares-bad compact-decap-bad compact-ci compact-signoff compact-metal-rules

# $(1) script, $(2) log name, $(3) further settings
define run_c_stage
mkdir -p $(C_LOGS) $(C_OUT)/reports
start=$$SECONDS; $(C_ENV) $(3) $(OPENROAD) $(1) 2>&1 | tee $(C_LOGS)/$(2).log; \
echo "$(2) took $$((SECONDS - start)) s" | tee -a $(C_LOGS)/$(2).log
endef

# $(1) side folder, $(2) database that its stage reads
define side_folder
rm -rf $(C)/$(1)
mkdir -p $(C)/$(1)/reports
ln -s $(abspath $(C_OUT)/$(2)) $(C)/$(1)/$(2)
endef

# The release rules, run in a make of their own on the derivative's folder
# for views and checks, take the derivative's stage databases as they stand.
C_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(C_OUT) $(C_SETTINGS) \
         $(foreach stage,1_synth 2_floorplan 3_pdn 4_1_gpl 6_final,-o $(C_OUT)/$(stage).odb)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Inside the make of the release rules the derivative's folder is the
# release's, and these rules stay out.
ifneq ($(OUT),$(C_OUT))

$(C_OUT)/1_synth.md5: FORCE $(C_NETLIST) | kit
	$(call update_stamp,flow/import.tcl $(COMMON_FILES) $(C_NETLIST),$(COMMON_VARS))

$(C_OUT)/1_synth.odb: $(C_OUT)/1_synth.md5 $(C_NETLIST)
	$(call run_c_stage,flow/import.tcl,1_synth)

$(C_OUT)/2_floorplan.md5: FORCE $(C_OUT)/1_synth.md5
	$(call update_stamp,flow/floorplan.tcl flow/pins.tcl $(COMMON_FILES) \
	  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl,$(COMMON_VARS) $(C_FLOORPLAN_VARS),$(C_OUT)/1_synth.md5)

$(C_OUT)/2_floorplan.odb: $(C_OUT)/2_floorplan.md5 $(C_OUT)/1_synth.odb
	$(call run_c_stage,flow/floorplan.tcl,2_floorplan)

$(C_OUT)/3_pdn.md5: FORCE $(C_OUT)/2_floorplan.md5
	$(call update_stamp,flow/pdn.tcl $(COMMON_FILES),$(COMMON_VARS) $(PDN_VARS),$(C_OUT)/2_floorplan.md5)

$(C_OUT)/3_pdn.odb: $(C_OUT)/3_pdn.md5 $(C_OUT)/2_floorplan.odb
	$(call run_c_stage,flow/pdn.tcl,3_pdn)

# Global placement with scan in the side folder gpl, then the spares. Each
# has a stamp of its own, so that a change of the spares keeps the
# placement.
$(C_OUT)/4_1_place.md5: FORCE $(C_OUT)/3_pdn.md5
	$(call update_stamp,flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl $(SCAN_SCRIPT) $(SDC_FILES) \
	  $(COMMON_FILES) $(FLOW_HOME)/platforms/asap7/setRC.tcl,$(COMMON_VARS) $(PLACE_VARS),$(C_OUT)/3_pdn.md5)

$(C)/gpl/4_1_gpl.odb: $(C_OUT)/4_1_place.md5 $(C_OUT)/3_pdn.odb
	$(call side_folder,gpl,3_pdn.odb)
	$(call run_c_stage,flow/place.tcl,4_1_gpl,FLOW_OUT=$(C)/gpl)

$(C_OUT)/4_1_gpl.md5: FORCE $(C_OUT)/4_1_place.md5
	$(call update_stamp,flow/spares.tcl $(COMMON_FILES),$(COMMON_VARS) $(C_SPARE_VARS),$(C_OUT)/4_1_place.md5)

$(C_OUT)/4_1_gpl.odb: $(C_OUT)/4_1_gpl.md5 $(C)/gpl/4_1_gpl.odb
	cp $(C)/gpl/reports/* $(C_OUT)/reports/
	$(call run_c_stage,flow/spares.tcl,4_1_spares,STAGE_INPUT=$(C)/gpl/4_1_gpl.odb)

$(C_OUT)/4_2_place.md5: FORCE $(C_OUT)/4_1_gpl.md5
	$(call update_stamp,flow/detail_place.tcl flow/scan_enable.tcl flow/layout_image.py $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS),$(C_OUT)/4_1_gpl.md5)

$(C_OUT)/4_2_place.odb: $(C_OUT)/4_2_place.md5 $(C_OUT)/4_1_gpl.odb
	$(call run_c_stage,flow/detail_place.tcl,4_2_place)
	$(PYTHON) flow/layout_image.py $(C_OUT)/4_2_place.def $(KIT_DIR)/lefs.txt $(C_OUT)/placed.png

# The tree in the side folder cts, then the renaming of its macro clock
# buffers
$(C_OUT)/5_1_tree.md5: FORCE $(C_OUT)/4_2_place.md5
	$(call update_stamp,flow/cts.tcl flow/scan_enable.tcl scripts/clock_report.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(CTS_VARS),$(C_OUT)/4_2_place.md5)

$(C)/cts/5_1_cts.odb: $(C_OUT)/5_1_tree.md5 $(C_OUT)/4_2_place.odb
	$(call side_folder,cts,4_2_place.odb)
	$(call run_c_stage,flow/cts.tcl,5_1_cts,FLOW_OUT=$(C)/cts)

$(C_OUT)/5_1_cts.md5: FORCE $(C_OUT)/5_1_tree.md5
	$(call update_stamp,flow/rename.tcl $(COMMON_FILES),$(COMMON_VARS),$(C_OUT)/5_1_tree.md5)

$(C_OUT)/5_1_cts.odb: $(C_OUT)/5_1_cts.md5 $(C)/cts/5_1_cts.odb
	cp $(C)/cts/reports/* $(C_OUT)/reports/ 2>/dev/null || true
	$(call run_c_stage,flow/rename.tcl,5_1_rename,STAGE_INPUT=$(C)/cts/5_1_cts.odb)

$(C_OUT)/5_2_repair.md5: FORCE $(C_OUT)/5_1_cts.md5
	$(call update_stamp,flow/repair.tcl flow/repair_shift.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(REPAIR_VARS),$(C_OUT)/5_1_cts.md5)

$(C_OUT)/5_2_repair.odb: $(C_OUT)/5_2_repair.md5 $(C_OUT)/5_1_cts.odb
	$(call run_c_stage,flow/repair.tcl,5_2_func)
	$(call run_c_stage,flow/repair_shift.tcl,5_2_repair)

# Global route and its repair in the side folder grt, then the decap
$(C_OUT)/5_3_route.md5: FORCE $(C_OUT)/5_2_repair.md5
	$(call update_stamp,flow/global_route.tcl scripts/clock_report.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(REPAIR_VARS) $(ROUTE_VARS),$(C_OUT)/5_2_repair.md5)

$(C)/grt/5_3_grt.odb: $(C_OUT)/5_3_route.md5 $(C_OUT)/5_2_repair.odb
	$(call side_folder,grt,5_2_repair.odb)
	$(call run_c_stage,flow/global_route.tcl,5_3_grt,FLOW_OUT=$(C)/grt)

$(C_OUT)/5_3_grt.md5: FORCE $(C_OUT)/5_3_route.md5
	$(call update_stamp,flow/decap.tcl flow/sites.tcl $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(C_DECAP_VARS),$(C_OUT)/5_3_route.md5)

$(C_OUT)/5_3_grt.odb: $(C_OUT)/5_3_grt.md5 $(C)/grt/5_3_grt.odb
	cp $(C)/grt/reports/* $(C_OUT)/reports/
	$(call run_c_stage,flow/decap.tcl,5_3_decap,STAGE_INPUT=$(C)/grt/5_3_grt.odb)

$(C_OUT)/5_4_route.md5: FORCE $(C_OUT)/5_3_grt.md5
	$(call update_stamp,flow/detail_route.tcl flow/site_report.tcl flow/sites.tcl $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(ROUTE_VARS) $(C_DECAP_VARS),$(C_OUT)/5_3_grt.md5)

# Detailed routing on its own pinned thread count; the free sites by region
# are reported before the post-route round.
$(C_OUT)/5_4_route.odb: $(C_OUT)/5_4_route.md5 $(C_OUT)/5_3_grt.odb
	$(call run_c_stage,flow/detail_route.tcl,5_4_route,THREADS=$(ROUTE_THREADS))
	$(call run_c_stage,flow/site_report.tcl,5_4_sites,STAGE_INPUT=$(C_OUT)/5_4_route.odb SITE_REPORT=$(C_OUT)/reports/sites_5_4_route.txt)

$(C_OUT)/5_5_eco.md5: FORCE $(C_OUT)/5_4_route.md5
	$(call update_stamp,flow/eco_extract.tcl flow/eco.tcl flow/site_report.tcl $(SDC_FILES) $(COMMON_FILES),$(COMMON_VARS) $(PLACE_VARS) $(ECO_VARS),$(C_OUT)/5_4_route.md5)

# The release's post-route round with its DRT-1231 retry, then the free
# sites again: the decap count must not change.
$(C_OUT)/5_5_eco.odb: $(C_OUT)/5_5_eco.md5 $(C_OUT)/5_4_route.odb
	$(call run_c_stage,flow/eco_extract.tcl,5_5_extract)
	rm -f $(C_OUT)/5_5_eco.reroute
	for attempt in 1 2 3; do \
	  log=$(C_LOGS)/5_5_eco_$$attempt.log; start=$$SECONDS; \
	  if $(C_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $$log; then \
	    echo "5_5_eco took $$((SECONDS - start)) s" | tee -a $$log; cp $$log $(C_LOGS)/5_5_eco.log; exit 0; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/\([^/ ]*\) does not have access point.*/\1 \2/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "5_5_eco attempt $$attempt: $$pin lost its access point" | tee -a $(C_LOGS)/5_5_eco_attempts.log; \
	  echo "$$pin" >> $(C_OUT)/5_5_eco.reroute; \
	done; \
	exit 1
	$(call run_c_stage,flow/site_report.tcl,5_5_sites,STAGE_INPUT=$(C_OUT)/5_5_eco.odb SITE_REPORT=$(C_OUT)/reports/sites_5_5_eco.txt)
	before=$$(sed -n 's/^total: .*decap cells \([0-9]*\),.*/\1/p' $(C_OUT)/reports/sites_5_4_route.txt); \
	after=$$(sed -n 's/^total: .*decap cells \([0-9]*\),.*/\1/p' $(C_OUT)/reports/sites_5_5_eco.txt); \
	if [ -z "$$before" ] || [ "$$before" != "$$after" ]; then \
	  echo "decap cells: $${before:-none} before the post-route round, $${after:-none} after"; exit 1; fi; \
	echo "decap cells: $$before before and after the post-route round"

$(C_OUT)/6_final.md5: FORCE $(C_OUT)/5_5_eco.md5
	$(call update_stamp,flow/final.tcl flow/stream.py flow/layout_image.py flow/layout_marked.py $(KIT_DIR)/gds.txt $(COMMON_FILES),$(COMMON_VARS),$(C_OUT)/5_5_eco.md5)

$(C_OUT)/6_final.odb: $(C_OUT)/6_final.md5 $(C_OUT)/5_5_eco.odb
	rm -rf $(C_OUT)/views $(C_OUT)/abstract
	$(call run_c_stage,flow/final.tcl,6_final)
	$(PYTHON) flow/stream.py $(C_OUT)/6_final.def $(KIT_DIR)/lefs.txt $(KIT_DIR)/gds.txt $(DESIGN) $(C_OUT)/6_final.gds \
	  2>&1 | tee $(C_LOGS)/6_stream.log
	$(PYTHON) flow/layout_image.py $(C_OUT)/6_final.def $(KIT_DIR)/lefs.txt $(C_OUT)/final.png
	$(PYTHON) flow/layout_marked.py $(C_OUT)/6_final.def $(KIT_DIR)/lefs.txt $(C_OUT)/final_marked.png

endif

# Congestion maps, on request: the placed database, and the globally routed
# one before decap, each routed globally as the route stage does. The heat
# maps are filled only in the GUI, which runs off screen.
# $(1) database, $(2) name of the map
define c_map
mkdir -p $(C_LOGS)
QT_QPA_PLATFORM=offscreen $(C_ENV) STAGE_INPUT=$(1) MAP_OUT=$(C_OUT)/reports/map_$(2) \
  openroad -gui -no_init -no_splash flow/congestion_map.tcl 2>&1 | tee $(C_LOGS)/map_$(2).log
test -s $(C_OUT)/reports/map_$(2)/congestion.png
endef

compact-map: $(C_OUT)/4_2_place.odb
	$(call c_map,$(C_OUT)/4_2_place.odb,4_2_place)

compact-map-grt: $(C_OUT)/5_3_grt.odb
	$(call c_map,$(C)/grt/5_3_grt.odb,5_3_grt)

compact-place: $(C_OUT)/4_2_place.odb
compact-grt: $(C_OUT)/5_3_grt.odb
compact-route: $(C_OUT)/5_4_route.odb
compact-final: $(C_OUT)/6_final.odb
compact: compact-final

# ----------------------------------------------------------------------------
# Views, checks and sign-off
# ----------------------------------------------------------------------------

compact-views: $(C_OUT)/6_final.odb
	$(C_MAKE) views

C_FINAL       := $(C_OUT)/scan_final
C_CHECKPOINTS := 1_synth 2_floorplan 3_pdn 4_1_gpl 4_2_place 5_1_cts 5_2_func 5_2_repair \
                 5_3_grt 5_4_route 5_5_eco 6_final

# The project's scripts on the derivative: scan shift of the 16 chains with
# the spare flops left out, the clock report on extracted wires, the
# floorplan and scan check with the new outline, spares and decap, the SLVT
# ban, the four-state run, and the spare table.
compact-scripts: $(C_OUT)/6_final.odb
	rm -rf $(C_FINAL)
	mkdir -p $(C_FINAL)
	scripts/scan_shift_sim.sh $(C_OUT)/6_final.v $(C_FINAL) $(C_OUT)/reports/scan_chains.txt 2>&1 \
	  | tee $(C_LOGS)/scan_shift_final.log
	CLOCK_DB=$(C_OUT)/6_final.odb CLOCK_SPEF=$(C_OUT)/6_final.spef \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(C_LOGS)/clock_report_final.log
	$(C_ENV) FLOORPLAN_DB=$(C_OUT)/2_floorplan.odb PLACED_DB=$(C_OUT)/6_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(C_LOGS)/check_floorplan_final.log
	scripts/check_no_slvt.sh $(C_NETLIST) $(C_OUT)/6_final.v \
	  $(foreach stage,$(C_CHECKPOINTS),$(C_OUT)/$(stage).odb) 2>&1 | tee $(C_LOGS)/slvt_final.log
	scripts/fourstate.sh rtl $(C)/fourstate 2>&1 | tee $(C_LOGS)/fourstate.log
	$(call run_c_stage,flow/spare_reach.tcl,spare_reach,STAGE_INPUT=$(C_OUT)/6_final.odb SPARE_REPORT=$(C_OUT)/reports/spare_reach.txt)

# The spare checks must fail on a spare flop whose clock joins clk_sym
# around its cluster's gate: the floorplan check and the chain trace both
# reject it.
compact-spares-bad: $(C_OUT)/2_floorplan.odb $(C_OUT)/4_1_gpl.odb
	rm -rf $(C_BAD)/spare
	mkdir -p $(C_BAD)/spare
	SOURCE_DB=$(C_OUT)/4_1_gpl.odb TARGET_DB=$(C_BAD)/spare/4_1_gpl.odb $(OPENROAD) tests/cases/clock_spare.tcl
	if $(C_ENV) DECAP=0 FLOORPLAN_DB=$(C_OUT)/2_floorplan.odb PLACED_DB=$(C_BAD)/spare/4_1_gpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(C_BAD)/spare/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a clocked spare flop"; exit 1; fi
	grep -E '^FAIL +spares ' $(C_BAD)/spare/check_floorplan.log
	grep -E '^ +spare fault: spare_[^ ]+_flop/CLK is not tied off through spare_[^ ]+_gate' $(C_BAD)/spare/check_floorplan.log
	$(call write_netlist,$(C_BAD)/spare/4_1_gpl.odb,$(C_BAD)/spare/4_1_gpl.v)
	if scripts/scan_shift_sim.sh $(C_BAD)/spare/4_1_gpl.v $(C_BAD)/spare $(C_OUT)/reports/scan_chains.txt \
	  > $(C_BAD)/spare/run.log 2>&1; then \
	  echo "scan_shift_sim passed a clocked spare flop"; exit 1; fi
	grep -E '^SCAN FAIL spare flop spare_[^ ]+ is not tied off: CLK' $(C_BAD)/spare/run.log
	echo "check_floorplan and scan_shift_sim rejected the clocked spare flop as expected"

# The decap check must fail on a decap cell that is no longer fixed.
compact-decap-bad: $(C_OUT)/2_floorplan.odb $(C_OUT)/6_final.odb
	rm -rf $(C_BAD)/decap
	mkdir -p $(C_BAD)/decap
	SOURCE_DB=$(C_OUT)/6_final.odb TARGET_DB=$(C_BAD)/decap/6_final.odb $(OPENROAD) tests/cases/loose_decap.tcl
	if $(C_ENV) FLOORPLAN_DB=$(C_OUT)/2_floorplan.odb PLACED_DB=$(C_BAD)/decap/6_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(C_BAD)/decap/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a decap cell that is not fixed"; exit 1; fi
	grep -E '^FAIL +decap +[0-9]+ decap cells, 1 not fixed' $(C_BAD)/decap/check_floorplan.log
	echo "check_floorplan rejected the loose decap cell as expected"

# Decap comes after global routing, so none is expected at placement.
# CI's flow slot: synthesis, the derivative's placement
# with spares, the early sign-off check, the floorplan and scan check, the
# SLVT ban, and the failing cases of the flow, floorplan, scan, SLVT and
# spare checks
compact-ci: $(C_OUT)/4_1_gpl.odb
	$(C_MAKE) DECAP=0 EARLY_CONFIG=signoff/$(DESIGN)_c.toml check-floorplan early check-flow-bad check-floorplan-bad \
	  scan-shift scan-shift-bad check-slvt
	$(MAKE) --no-print-directory compact-spares-bad

# SIGNOFF_FLAGS=--release applies the release bars.
compact-signoff: compact-final compact-views compact-scripts compact-spares-bad compact-decap-bad
	signoff run signoff/$(DESIGN)_c.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_c
	$(MAKE) --no-print-directory compact-metal-rules

# The kit's metal rules that the flow's deck leaves out, after the sign-off
# command as in the full-size flow
compact-metal-rules: $(C_OUT)/6_final.odb
	mkdir -p $(C_LOGS) $(C_OUT)/reports
	$(PYTHON) scripts/check_metal_rules.py $(C_OUT)/6_final.gds $(DESIGN) $(C_OUT)/reports/metal_rules.txt \
	  2>&1 | tee $(C_LOGS)/metal_rules_final.log

# ----------------------------------------------------------------------------
# Release stages unchanged
# ----------------------------------------------------------------------------

# scripts/release_stamps.sh compares the content stamps of every release
# stage between two commits. Its rules (release-stamps and its failing case)
# compare with release 1.1 and run at commit 75cf2be, since the sources
# differ from release 1.1's here.
