FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/stronsay_bft/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/stronsay_bft/base
NUM_CORES ?= 8

# the SRAM views are read from this work folder, so that FLOW_WORK can be moved
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) SRAM_LIB_DIR=$(FLOW_WORK)/kit
FLOW_OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_1_floorplan.odb

define check_floorplan
FLOW_ODB=$(1) FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOW_CONFIG=$(FLOW_CONFIG) \
  $(FLOW_OPENROAD) flow/check_floorplan.tcl
endef

.PHONY: synth floorplan place cts route final eco antenna antenna-find place-gp grt check-place place-ci check-floorplan flow-image flow-map xpoint-tracks clock-report clock-study power-parts antenna-strict sram-libs

# Liberty of each corner that sign-off times, for cells and SRAM, and the same as a Tcl dictionary
# for the scripts that time the layout
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIBERTY := $(FLOW_WORK)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist
CORNER_LIBERTY_slow := $(CELL_LIBERTY)_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib
CORNER_LIBERTY_typ := $(CELL_LIBERTY)_typ_1p20V_25C.lib $(SRAM_LIBERTY)_typ_1p20V_25C.lib
CORNER_LIBERTY_fast := $(CELL_LIBERTY)_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib
CORNER_LIBERTY := $(foreach corner,slow typ fast,$(corner) {$(CORNER_LIBERTY_$(corner))})

SRAM_VIEWS := $(filter $(SRAM_LIBERTY)_%,$(CORNER_LIBERTY_slow) $(CORNER_LIBERTY_typ) $(CORNER_LIBERTY_fast))

$(FLOW_WORK)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

sram-libs: $(SRAM_VIEWS)

# each stage is stamped with a hash of its inputs, and the flow restarts at the first stage whose
# inputs changed (flow/stamp.sh)
ECO_INPUTS := flow/eco.tcl flow/eco_lib.tcl flow/clock_trim.tcl flow/rc.tcl flow/fastroute.tcl constraints/flow.sdc
ECO_SETTINGS := ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
STAMP = FLOW_WORK=$(FLOW_WORK) VIEWS=$(VIEWS) ECO_INPUTS="$(ECO_INPUTS)" ECO_SETTINGS="$(ECO_SETTINGS)" \
  ANTENNA_INPUTS="$(ANTENNA_INPUTS)" CORNER_LIBERTY="$(CORNER_LIBERTY)" flow/stamp.sh

synth floorplan place cts route final: sram-libs
	@$(STAMP) sync
	$(ORFS) $@
	@$(STAMP) mark $@

# scripted ECO on the routed database, then the final report and GDS of the eco variant
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/stronsay_bft/eco

# the ECO's scripts are followed by the stamp, not by their dates
$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	ECO_BASE=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) FLOW_WORK=$(FLOW_WORK) ECO_SDC=$(abspath constraints/flow.sdc) \
	  $(ECO_SETTINGS) $(FLOW_OPENROAD) flow/eco.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: final
	@$(STAMP) sync
	$(MAKE) $(ECO_RESULTS)/6_final.gds
	@$(STAMP) mark eco

# gates that see more metal than the kit's antenna ratio allows before a diffusion joins them, read
# from the database with each pin's own metal (flow/antenna_find.py), get a diode beside them and
# their nets routed again (flow/antenna_mend.py); then the final report and GDS of the antenna variant
ANTENNA_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/stronsay_bft/antenna
ANTENNA_INPUTS := flow/antenna_find.py flow/antenna_mend.py flow/fastroute.tcl
ANTENNA_ODB ?= $(ANTENNA_RESULTS)/6_final.odb

$(ANTENNA_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ANTENNA_RESULTS)
	ANTENNA_INPUT=$(ECO_RESULTS)/6_1_fill.odb ANTENNA_OUTPUT=$(ANTENNA_RESULTS)/6_1_fill.odb \
	  ANTENNA_THREADS=$(NUM_CORES) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 \
	  MAX_ROUTING_LAYER=Metal5 $(FLOW_OPENROAD) -python flow/antenna_mend.py
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ANTENNA_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=antenna do-6_report do-gds

antenna: eco
	@$(STAMP) sync
	$(MAKE) $(ANTENNA_RESULTS)/6_final.gds
	@$(STAMP) mark antenna

# the gates of one database that the antenna stage would mend, failing where it finds one
antenna-find:
	ANTENNA_ODB=$(ANTENNA_ODB) $(FLOW_OPENROAD) -python flow/antenna_find.py

# released layouts, each built from its own commit's sources (its base flow and its repair ECO) at
# the thread count of its record, since the flow repeats exactly only at the same count: release
# 1.0 at 8 threads (run 11) and release 1.2 at 7 (runs 15 and 16)
RELEASE_1_0_COMMIT := a5792c8c6bf3bf21a03e560c31789c5c686cedac
RELEASE_1_2_COMMIT := c3fb2d67dadee85fe593bacc935cfff96f5c321b
RELEASE_1_0 := $(abspath build/release-1.0)
RELEASE_1_2 := $(abspath build/release-1.2)
RELEASE_1_0_RESULTS := $(RELEASE_1_0)/src/build/flow/results/ihp-sg13g2/stronsay_bft
RELEASE_1_2_RESULTS := $(RELEASE_1_2)/src/build/flow/results/ihp-sg13g2/stronsay_bft

.PHONY: release-1.0 release-1.0-check release-1.2 release-1.2-check layouts

release-1.0:
	flow/release_base.sh $(RELEASE_1_0_COMMIT) $(RELEASE_1_0) 8

release-1.2:
	flow/release_base.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2) 7

# the layout from synthesis and, beside it, release 1.0's layout, each make with its own jobs, the
# release's log in a file of its own
RELEASE_1_0_LOG := $(RELEASE_1_0).log

layouts:
	mkdir -p $(dir $(RELEASE_1_0_LOG))
	$(MAKE) -j 1 release-1.0 > $(RELEASE_1_0_LOG) 2>&1 & base=$$!; \
	  $(MAKE) -j 1 antenna; eco=$$?; \
	  wait $$base || { tail -20 $(RELEASE_1_0_LOG); exit 1; }; \
	  exit $$eco

# digests of each rebuilt layout's DEFs before and after its repair ECO
release-1.0-check:
	cd $(RELEASE_1_0_RESULTS) && sha256sum --check $(abspath runs/11-release.sha256)

release-1.2-check:
	cd $(RELEASE_1_2_RESULTS) && sha256sum --check $(abspath runs/16-release-1.2.sha256)

# synthesis through global placement, then the placement and floorplan checks
# the placement stamp is marked on the steps built so far, so a later target keeps
# 3_3_place_gp.odb and ORFS goes on from it
place-gp: sram-libs
	@$(STAMP) sync
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	@$(STAMP) mark place

# through global routing, to judge an attempt before detailed routing; the route stamp is marked
# on it, so that a later target goes on from 5_1_grt.odb
grt: cts
	@$(STAMP) sync
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	@$(STAMP) mark route

check-place: place-gp
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SBFT_SDC_FILE=$(abspath constraints/flow.sdc) \
	  $(FLOW_OPENROAD) flow/check_place.tcl

place-ci: check-place
	$(call check_floorplan,$(FLOW_RESULTS)/3_3_place_gp.odb)

FLOW_PLACED ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	$(call check_floorplan,$(FLOW_PLACED))

# unit map of a placed or later database, with cell area by unit in columns west to east
FLOW_MAP_ODB ?= $(FLOW_RESULTS)/4_cts.odb

flow-map:
	FLOW_ODB=$(FLOW_MAP_ODB) FLOW_CELLS=$(FLOW_WORK)/cells.txt $(FLOW_OPENROAD) flow/dump_cells.tcl
	FLOW_CELLS=$(FLOW_WORK)/cells.txt FLOW_IMAGE=$(FLOW_WORK)/map.png python3 flow/layout_map.py 900

# routed track usage per layer over the crosspoint region
FLOW_ROUTED ?= $(FLOW_RESULTS)/5_route.odb

xpoint-tracks:
	FLOW_ODB=$(FLOW_ROUTED) FLOW_REGION=$(FLOW_WORK)/xpoint_region.txt FLOW_DEF=$(FLOW_WORK)/routed.def $(FLOW_OPENROAD) flow/xpoint_tracks.tcl
	FLOW_REGION=$(FLOW_WORK)/xpoint_region.txt FLOW_DEF=$(FLOW_WORK)/routed.def python3 flow/xpoint_tracks.py

# clock insertion, spread and SRAM clock arrival
# sign-off's extraction of each corner once it has run, else the flow's one extraction
SIGNOFF_PARASITICS := $(abspath build/signoff/stronsay_bft/parasitics)

clock-report:
	CORNER_LIBERTY="$(CORNER_LIBERTY)" FLOW_ODB=$(FLOW_ROUTED) \
	  $(if $(wildcard $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef),FLOW_SPEF_DIR=$(SIGNOFF_PARASITICS),FLOW_SPEF=$(dir $(FLOW_ROUTED))6_final.spef) \
	  $(FLOW_OPENROAD) flow/clock_report.tcl

# power of the clock network by part and insertion of each leaf group, from the placement
# parasitics of a database with its tree and the activity of sign-off's workload run
CLOCK_STUDY_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_STUDY_ACTIVITY ?= $(abspath build/signoff/stronsay_bft/activity/activity.tcl)
CLOCK_STUDY := $(FLOW_WORK)/clock_study

clock-study:
	mkdir -p $(CLOCK_STUDY)
	for corner in slow typ; do \
	  STUDY_CORNER=$$corner STUDY_ODB=$(CLOCK_STUDY_ODB) STUDY_ACTIVITY=$(CLOCK_STUDY_ACTIVITY) CORNER_LIBERTY="$(CORNER_LIBERTY)" \
	    $(FLOW_OPENROAD) flow/clock_study.tcl > $(CLOCK_STUDY)/$$corner.log || { tail -5 $(CLOCK_STUDY)/$$corner.log; exit 1; }; \
	done
	grep -h '^study:' $(CLOCK_STUDY)/slow.log $(CLOCK_STUDY)/typ.log

# sign-off's power of every cell, summed by part of the design
power-parts:
	python3 flow/power_parts.py $(abspath build/signoff/stronsay_bft/power/instances.tsv)

# the final GDS against a stricter reading of the kit's antenna deck, which credits a diffusion
# only from the metal step that joins it to the gate (flow/antenna_strict.py); sign-off's antenna
# check passes a gate whose driver only a higher metal joins, so make signoff runs this one beside it
ANTENNA_STRICT_THREADS ?= 8

antenna-strict:
	python3 flow/antenna_strict.py $(VIEWS_SOURCE)/6_final.gds $(VIEWS_TOP) $(FLOW_WORK)/antenna_strict $(ANTENNA_STRICT_THREADS)

flow-image:
	FLOW_ODB=$(FLOW_PLACED) FLOW_DEF=$(FLOW_WORK)/placed.def $(FLOW_OPENROAD) flow/write_def.tcl
	FLOW_DEF=$(FLOW_WORK)/placed.def FLOW_IMAGE=$(FLOW_WORK)/placed.png klayout -b -r flow/layout_image.py
