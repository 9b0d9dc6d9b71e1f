# Mariestad-NMS implementation

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
THREADS   ?= 4
RTL       ?= $(sort $(wildcard rtl/*.sv))
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD  := BUILD_DIR=$(BUILD) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan scan pdn place stitch cts hold-shift hold-capture grt route eco final gds \
        ir-estimate ir-shift ir-pictures clock-report bumps views check-final scan-shift-final scan-shift-fail-once signoff \
        congestion checks check-floorplan check-vt check-scan scan-groups scan-shift xcheck ci clean

# Stage stamps
# A stage runs again only when the hash of its input files and settings
# differs from the one in its stamp, because a fresh checkout gives every
# source a new date. The stamp is written once the stage has succeeded.
# Arguments: stage name, input files, settings, outputs, command.
define stage
	@mkdir -p $(BUILD)
	@key=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d ' ' -f 1 ); \
	stamp=$(BUILD)/$(1).stamp; \
	if [[ -f $$stamp && $$(cat $$stamp) == $$key ]] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(1): up to date (inputs $${key:0:12})"; \
	else \
	  echo "$(1): inputs $${key:0:12} differ from the stamp, running"; \
	  rm -f $$stamp; \
	  $(5) && echo $$key > $$stamp; \
	fi
endef

# Synthesis through OpenROAD-flow-scripts
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and is kept out of the mapping.
ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/mariestad_nms/base
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
                WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(RTL))"
SYNTH_INPUTS   := $(RTL) flow/config.mk
SYNTH_SETTINGS := FLOW_HOME=$(FLOW_HOME) DONT_USE=$(DONT_USE) ASAP7_USE_VT=$(ASAP7_USE_VT)

# The sub-make is named through a simple variable, so that make -n does not run the stamp check.
SYNTH_RUN := $(MAKE) --no-print-directory synth-run
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(BUILD)/synth.v,$(SYNTH_RUN))

.PHONY: synth-run
synth-run:
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	mkdir -p $(BUILD)/synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/mariestad_nms/base/synth_stat.txt $(BUILD)/synth_stat.txt

# Own stages
# Each stage reads the previous database and writes its own under the build folder.
STAGE_INPUTS := flow/run_stage.tcl flow/setup.tcl constraints/func.sdc constraints/common.tcl /opt/signoff/sdc.tcl
STAGE_SETTINGS := FLOW_HOME=$(FLOW_HOME)
run = STAGE=$(1) $(if $(2),INPUT=$(2)) $(OPENROAD) flow/run_stage.tcl 2>&1 | tee $(BUILD)/$(or $(3),$(1)).log

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/floorplan.odb,$(call run,floorplan))

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/scan.odb,$(call run,scan,floorplan))

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/pdn.odb,$(call run,pdn,scan))

# Placement runs without timing repair unless PLACE_REPAIR_TIMING=1 is given.
# PLACE_REPAIR_TNS is the percentage of failing endpoints that repair works on.
PLACE_REPAIR_TIMING ?= 0
PLACE_TIMING_DRIVEN ?= 0
PLACE_REPAIR_TNS    ?= 100
PLACE_SETTINGS := $(STAGE_SETTINGS) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
                  PLACE_REPAIR_TNS=$(PLACE_REPAIR_TNS)
PLACE_RUN := PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
             PLACE_REPAIR_TNS=$(PLACE_REPAIR_TNS) $(call run,place,pdn)
place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl $(STAGE_INPUTS),$(PLACE_SETTINGS),$(BUILD)/place.odb,$(PLACE_RUN))

# Scan chains
CHAINS := $(or $(SCAN_CHAINS),scan/mariestad_nms.chains.csv)
STITCH_OUTPUTS := $(BUILD)/scan_stitch.odb $(BUILD)/scan_stitch.def $(BUILD)/scan_stitch.v $(CHAINS)
STITCH_RUN := SCAN_CHAINS=$(CHAINS) $(call run,scan_stitch,place)
stitch: place
	$(call stage,scan_stitch,$(BUILD)/place.odb flow/scan_stitch.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS) CHAINS=$(CHAINS),$(STITCH_OUTPUTS),$(STITCH_RUN))

# Clock trees, with setup and hold repair in func
cts: stitch
	$(call stage,cts,$(BUILD)/scan_stitch.odb flow/cts.tcl flow/clock_balance.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/cts.odb,$(call run,cts,scan_stitch))

# Global routing, with the trees balanced again and repair in func
grt: cts
	$(call stage,grt,$(BUILD)/cts.odb flow/grt.tcl flow/clock_balance.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/grt.odb,$(call run,grt,cts))

# Hold repair in the test modes on the global routes, each in a session of its own
HOLD_INPUTS := flow/hold.tcl flow/clock_balance.tcl $(STAGE_INPUTS) constraints/shift.sdc constraints/capture.sdc
hold-shift: grt
	$(call stage,hold_shift,$(BUILD)/grt.odb $(HOLD_INPUTS),$(STAGE_SETTINGS),$(BUILD)/hold_shift.odb,MODE=shift OUTPUT=hold_shift $(call run,hold,grt,hold_shift))

hold-capture: hold-shift
	$(call stage,hold_capture,$(BUILD)/hold_shift.odb $(HOLD_INPUTS),$(STAGE_SETTINGS),$(BUILD)/hold_capture.odb,MODE=capture OUTPUT=hold_capture $(call run,hold,hold_shift,hold_capture))

# The router's iterations are bounded by ROUTE_END_ITER (flow/route.tcl).
ROUTE_END_ITER ?= 20
route: hold-capture
	$(call stage,route,$(BUILD)/hold_capture.odb flow/route.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS) ROUTE_END_ITER=$(ROUTE_END_ITER),$(BUILD)/route.odb,ROUTE_END_ITER=$(ROUTE_END_ITER) $(call run,route,hold_capture))

# Router memory probe: the detailed route step by step, with the first four
# iterations on clips of ROUTE_FIRST_CLIP gcells (flow/route_steps.tcl).
# It writes route_steps.odb beside route.odb; nothing downstream reads it.
ROUTE_FIRST_CLIP ?= 14
.PHONY: route-steps
route-steps: hold-capture
	$(call stage,route_steps,$(BUILD)/hold_capture.odb flow/route_steps.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_FIRST_CLIP=$(ROUTE_FIRST_CLIP),$(BUILD)/route_steps.odb,ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_FIRST_CLIP=$(ROUTE_FIRST_CLIP) OUTPUT=route_steps $(call run,route_steps,hold_capture))

ECO ?= vt

# Timing ECO on the routed database, on its extracted wires
# It reads the routed database, or with ECO=both the threshold-voltage
# stage's database, so that it repairs only what that stage left.
ECO_INPUT := $(if $(filter both,$(ECO)),eco_vt,route)
# It runs in two parts: repair with incremental global routing
# (flow/eco.tcl, eco_placed.odb), then detailed routing of the changed nets
# (flow/eco_route.tcl through scripts/eco_route.sh, eco.odb).
eco: $(subst _,-,$(ECO_INPUT))
	$(call stage,eco,$(BUILD)/$(ECO_INPUT).odb flow/eco.tcl flow/eco_route.tcl scripts/eco_route.sh flow/clock_balance.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS) ECO_INPUT=$(ECO_INPUT),$(BUILD)/eco.odb,OUTPUT=eco_placed $(call run,eco,$(ECO_INPUT)) && BUILD_DIR=$(BUILD) THREADS=$(THREADS) scripts/eco_route.sh)

# Timing ECO by threshold-voltage swap: no placement or routing change
eco-vt: route
	$(call stage,eco_vt,$(BUILD)/route.odb flow/eco_vt.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/eco_vt.odb,$(call run,eco_vt,route))

# The timing ECO stage stands between detailed routing and the final
# database. It repairs on the extracted wires, routes again only the nets of
# the cells it changed, and passes the database on unchanged when nothing is
# negative. ECO=1 runs it; ECO=vt, the default, runs the threshold-voltage
# swap stage (flow/eco_vt.tcl) instead, as r12's closing database was made;
# ECO=both runs the swap stage and then this one; ECO=0 takes the final
# database straight from routing.
FINAL_INPUT := $(if $(filter 1 both,$(ECO)),eco,$(if $(filter vt,$(ECO)),eco_vt,route))
FINAL_TARGET := $(subst _,-,$(FINAL_INPUT))
final: $(FINAL_TARGET)
	$(call stage,final,$(BUILD)/$(FINAL_INPUT).odb flow/final.tcl $(STAGE_INPUTS),$(STAGE_SETTINGS),$(BUILD)/final.odb $(BUILD)/final.v,$(call run,final,$(FINAL_INPUT)))

# Stream out the routed layout with the kit's cell layouts
# The macros have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
            $(foreach master,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_RUN := $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
             --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) && \
           GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mariestad_nms -rd in_def=$(BUILD)/final.def \
             -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD)/final.gds \
             -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log
gds: final
	$(call stage,gds,$(BUILD)/final.def,$(STAGE_SETTINGS),$(BUILD)/final.gds,$(GDS_RUN))

check-scan: stitch
	python3 scripts/check_scan.py --netlist $(BUILD)/scan_stitch.v --def $(BUILD)/scan_stitch.def --chains $(CHAINS)

scan-groups: synth
	python3 scripts/scan_groups.py $(BUILD)/synth.v

# The shift simulation compiles in about 3 minutes
scan-shift: stitch
	scripts/scan_shift_sim.sh $(BUILD)/scan_stitch.v $(CHAINS)

xcheck:
	scripts/reset_xcheck.sh rtl

# Analyses of the final layout
# Static IR at the typical corner with wires estimated from the placement,
# fed at the bumps' points: in func with the activity of the sustained
# workload run that the sign-off power check wrote, in shift with random
# scan data. Each writes its voltage maps and a picture of the drop.
IR_ACTIVITY ?= build/signoff/mariestad_nms/activity/activity.tcl
IR_PICTURE = python3 scripts/ir_picture.py --def $(BUILD)/final.def --summary $(BUILD)/reports/ir_$(1)_summary.txt \
             --output $(BUILD)/reports/ir_$(1).png $(BUILD)/reports/ir_$(1)_vdd.csv $(BUILD)/reports/ir_$(1)_vss.csv
ir-estimate: final bumps
	IR_ACTIVITY=$(IR_ACTIVITY) BUMPS=$(BUILD)/bumps.toml $(call run,ir_estimate,final)
	$(call IR_PICTURE,func)

ir-shift: final bumps
	MODE=shift BUMPS=$(BUILD)/bumps.toml $(call run,ir_shift,final)
	$(call IR_PICTURE,shift)

# Copy the two pictures into the documents
ir-pictures:
	cp $(BUILD)/reports/ir_func.png doc/images/ir_func.png
	cp $(BUILD)/reports/ir_shift.png doc/images/ir_shift.png

# Skew and insertion delay, a session for each mode and corner on the slow session's parasitics
CLOCK_REPORTS := $(foreach mode,func shift capture,$(foreach corner,slow fast,clock-report-$(mode)-$(corner)))
.PHONY: $(CLOCK_REPORTS)
$(CLOCK_REPORTS): clock-report-%: views-slow
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SPEF=$(VIEWS)/mariestad_nms_slow.spef \
	  STAGE=clock_report INPUT=final $(OPENROAD) flow/run_stage.tcl 2>&1 | tee $(BUILD)/clock_report_$*.log
clock-report: $(CLOCK_REPORTS)

# Feed points of the bumps for the sign-off IR analysis
bumps: final
	python3 scripts/bump_sources.py $(BUILD)/final.def --output $(BUILD)/bumps.toml

# Hand-off views
# Each corner and mode is timed in a session of its own, since with several
# corners loaded the fast model would get the slow clock-to-output, and
# OpenSTA can't drop the func constraints once read. The func session of a
# corner extracts its parasitics and the test-mode sessions of that corner
# read them. The sessions of one corner run one after the other, since each
# writes its corner's copies of the macro views.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
view = STAGE=views INPUT=final BUILD_DIR=$(BUILD) CORNER=$(1) MODE=$(2) SCAN_CHAINS=$(CHAINS) \
       openroad -no_init -no_splash -exit -threads $(THREADS) flow/run_stage.tcl 2>&1 | tee $(BUILD)/views_$(1)_$(2).log
IR_VIEWS := $(foreach mode,func shift,$(foreach net,vdd vss,$(BUILD)/reports/ir_$(mode)_$(net).csv) \
              $(BUILD)/reports/ir_$(mode)_summary.txt $(BUILD)/reports/ir_$(mode).png)

.PHONY: views-slow views-fast views-typical views-shift views-capture views-check views-check-fail-once \
        $(foreach mode,shift capture,$(foreach corner,$(VIEW_CORNERS),views-$(mode)-$(corner)))
views-slow views-fast views-typical: views-%: final
	$(call view,$*,func)

$(foreach corner,$(VIEW_CORNERS),views-shift-$(corner)): views-shift-%: views-%
	$(call view,$*,shift)

$(foreach corner,$(VIEW_CORNERS),views-capture-$(corner)): views-capture-%: views-shift-%
	$(call view,$*,capture)

views-shift: $(foreach corner,$(VIEW_CORNERS),views-shift-$(corner))
views-capture: $(foreach corner,$(VIEW_CORNERS),views-capture-$(corner))

views: gds ir-estimate ir-shift views-slow views-fast views-typical views-shift views-capture
	cp $(BUILD)/final.gds $(VIEWS)/mariestad_nms.gds
	cp $(IR_VIEWS) $(VIEWS)/
	$(MAKE) --no-print-directory views-check

# The check reads every view back, the SDC of each mode in plain sta
views-check:
	python3 scripts/check_views.py $(VIEWS) --netlist $(VIEWS)/mariestad_nms.v

# The check is seen to fail once, on links to the views with the LEF
# emptied and one Liberty model taken away. It passes only when the check
# ran to its verdict and named both.
VIEWS_BAD := $(BUILD)/views_bad
views-check-fail-once:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	ln -s $(abspath $(VIEWS))/* $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/mariestad_nms.lef $(VIEWS_BAD)/mariestad_nms_capture_fast.lib
	touch $(VIEWS_BAD)/mariestad_nms.lef
	python3 scripts/check_views.py $(VIEWS_BAD) > $(BUILD)/views_bad.log 2>&1 || true
	grep -E "FAIL|CHECK" $(BUILD)/views_bad.log
	grep -q "^check_views: FAIL mariestad_nms.lef: empty$$" $(BUILD)/views_bad.log
	grep -q "^check_views: FAIL mariestad_nms_capture_fast.lib: missing$$" $(BUILD)/views_bad.log
	tail -n 1 $(BUILD)/views_bad.log | grep -q '^VIEWS CHECK FAIL$$'
	@echo "views-check-fail-once: the check failed on the bad views, as it must"

# Targets on the final layout and netlist
check-final: final
	python3 scripts/check_floorplan.py --final --def $(BUILD)/final.def
	python3 scripts/check_vt.py --def $(BUILD)/final.def
	python3 scripts/check_scan.py --netlist $(BUILD)/final.v --def $(BUILD)/final.def --chains $(CHAINS)

scan-shift-final: final
	scripts/scan_shift_sim.sh $(BUILD)/final.v $(CHAINS)

# The shift simulation is seen to fail once, on a copy of the chain
# definition with the first two flops of chain 0 swapped. It passes only
# when the simulation ran and reported those two positions, so a netlist
# that is missing or does not compile fails it too. make signoff runs it on
# the final netlist, CI on the stitched one.
SCAN_NETLIST ?= $(BUILD)/final.v
scan-shift-fail-once:
	python3 tests/scan/swap_chain.py $(CHAINS) $(BUILD)/chains_swapped.csv
	OUT=$(abspath $(BUILD))/scan_sim_swapped scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(BUILD)/chains_swapped.csv \
	  > $(BUILD)/scan_shift_swapped.log 2>&1 || true
	grep -E "MISMATCH|SCAN SHIFT" $(BUILD)/scan_shift_swapped.log | head -n 6
	grep -q "^scan_shift: MISMATCH first load, chain 0 position 0:" $(BUILD)/scan_shift_swapped.log
	grep -q "^scan_shift: MISMATCH first load, chain 0 position 1:" $(BUILD)/scan_shift_swapped.log
	tail -n 1 $(BUILD)/scan_shift_swapped.log | grep -q '^SCAN SHIFT FAIL$$'
	@echo "scan-shift-fail-once: the simulation failed on the swapped chain, as it must"

# Full sign-off from a clean checkout: the layout, the own scripts, then the command
signoff:
	scripts/signoff.sh

# Analyses of the placed database

congestion: place
	$(call run,congestion,place)

checks: place
	$(call run,checks,place)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def

check-vt: place
	python3 scripts/check_vt.py --def $(BUILD)/place.def

# Synthesis through global placement with the integration checks, then the chains
ci: checks check-scan

clean:
	rm -rf $(BUILD)

# Layout picture for the README, drawn from the final DEF
.PHONY: layout-picture
layout-picture: final
	python3 scripts/layout_svg.py --def $(BUILD)/final.def --svg doc/images/layout.svg
