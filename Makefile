# Lishui-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

CORR_COLUMNS ?= 12
# Releases are built at 7 threads, the count at which release 1.5's GDS was signed off and repeated.
THREADS ?= 7

# routed database that the fillers start from: the ECO stage's result, or 8_route to skip that stage
export ROUTED ?= 8_eco

export BUILD := build/lishui_acq
export FLOW_HOME

PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := $(sort $(wildcard rtl/*.sv))
SEQUENTIAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SETUP := flow/setup.tcl $(SEQUENTIAL_LIBS)
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line. DFFHQx4 has no scan twin.
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lishui_acq/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/lishui_acq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) CORR_COLUMNS=$(CORR_COLUMNS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: all synth floorplan scan pdn place cts route eco finish gds views views-fault views-fault-case signoff \
	power-sources ci-place check-floorplan outline-table outline-fault gds-xor gds-xor-fault check-sdc unit-cells image image-routed pictures chains clean FORCE \
	eco-check eco-check-fault eco-repair

all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# stage inputs
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# runs again when the content of its inputs changes, whatever their dates.
%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(SETTINGS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs: SETTINGS = CORR_COLUMNS=$(CORR_COLUMNS)
$(BUILD)/synth.inputs: $(RTL) flow/config.mk flow/synth_canonicalize.tcl flow/synth_order.py constraints/func.sdc
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl flow/units.tcl
$(BUILD)/scan.inputs: $(BUILD)/2_floorplan.odb flow/scan.tcl
$(BUILD)/pdn.inputs: $(BUILD)/3_scan.odb flow/pdn.tcl
$(BUILD)/place.inputs: $(BUILD)/4_pdn.odb $(SETUP) flow/parasitics.tcl flow/timing.tcl flow/place.tcl flow/spares.tcl \
	flow/trees.tcl flow/scan_enable_tree.tcl flow/stitch.tcl flow/chain_end.tcl flow/unloaded_buffers.tcl flow/report_place.tcl flow/units.tcl \
	constraints/func.sdc
$(BUILD)/cts.inputs: $(BUILD)/5_place.odb $(SETUP) flow/parasitics.tcl flow/timing.tcl flow/cts.tcl flow/trees.tcl flow/clock_trunk.tcl flow/test_hold.tcl \
	constraints/shift.sdc constraints/capture.sdc flow/restitch.tcl flow/chain_end.tcl \
	flow/unloaded_buffers.tcl constraints/func.sdc
$(BUILD)/route.inputs: $(BUILD)/7_cts.odb $(SETUP) flow/parasitics.tcl flow/timing.tcl flow/route.tcl \
	constraints/func.sdc
$(BUILD)/eco.inputs: $(BUILD)/8_route.odb $(SETUP) $(TYPICAL_LIBS) flow/parasitics.tcl flow/timing.tcl \
	flow/extract.tcl flow/eco_timing.tcl flow/nets.tcl flow/eco.tcl constraints/func.sdc
$(BUILD)/eco_edit.inputs: $(BUILD)/8_route.odb $(SETUP) $(TYPICAL_LIBS) $(EDIT) flow/parasitics.tcl flow/timing.tcl \
	flow/extract.tcl flow/eco_timing.tcl flow/nets.tcl flow/eco_record.tcl $(wildcard constraints/*.sdc)
$(BUILD)/eco_repair.inputs: $(BUILD)/8_eco_edit.odb $(BUILD)/8_eco_changed.txt $(BUILD)/8_eco_routed.txt $(SETUP) \
	$(TYPICAL_LIBS) flow/parasitics.tcl flow/timing.tcl flow/eco_timing.tcl flow/nets.tcl flow/eco_repair.tcl \
	flow/eco_wires.tcl flow/spef_without.py $(wildcard constraints/*.sdc)
$(BUILD)/eco_route.inputs: $(BUILD)/8_eco_place.odb $(BUILD)/8_eco_nets.txt flow/eco_timing.tcl flow/nets.tcl flow/eco_route.tcl
$(BUILD)/finish.inputs: $(BUILD)/$(ROUTED).odb $(SETUP) flow/finish.tcl $(if $(filter 8_eco,$(ROUTED)),$(BUILD)/8_eco_check.log)
$(BUILD)/gds.inputs: $(BUILD)/final.odb flow/gds_release.py

# sequential libraries
# The clock gates' falling-edge arc loses its enable condition, as in sign-off's timer, so that a gate held open
# passes both edges.
define sequential_copy
@mkdir -p $(@D)
perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
endef

$(BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	$(sequential_copy)

# synthesis
# ORFS remakes its copy of the ABC clock period only when the SDC's date changes, so it is removed first.
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	rm -f $(ORFS_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys
	python3 flow/synth_order.py $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt

# per-unit cell counts, from a hierarchical run of the same settings
unit-cells: $(BUILD)/synth.inputs
	$(ORFS) WORK_HOME=$(ORFS_WORK)_units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys
	cp $(ORFS_WORK)_units/reports/asap7/lishui_acq/base/synth_stat.txt $(BUILD)/unit_stat.txt
	python3 scripts/unit_cells.py $(BUILD)/unit_stat.txt | tee $(BUILD)/unit_cells.txt

# layout stages
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/3_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/3_scan.log

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/4_pdn.log

$(BUILD)/5_place.odb: $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/5_place.log

# Hold in shift and capture is repaired after the tree in a session of each mode and corner.
$(BUILD)/7_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/7_cts.log
	cp $(BUILD)/7_1_cts.odb $(BUILD)/7_2_test.odb
	for step in shift_slow shift_fast capture_slow capture_fast; do \
	  MODE=$${step%_*} CORNER=$${step#*_} INPUT=7_2_test.odb OUTPUT=7_2_test.odb \
	    $(OPENROAD) flow/test_hold.tcl 2>&1 | tee $(BUILD)/7_2_$$step.log || exit 1; \
	done
	mv $(BUILD)/7_2_test.odb $@

$(BUILD)/8_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/8_route.log

# ECO on the routed block
# The routed block is extracted in a session of its own, since extraction rewrites the wires it reads. Repair
# writes its placed database before detailed routing, so that a second routing attempt starts from there. The
# stage sits between detailed routing and the fillers, because extraction after routing still finds a few slew
# misses that the estimates of routing hid (3 pins of run 41). Without EDIT, flow/eco.tcl repairs the whole block.
ifeq ($(EDIT),)
$(BUILD)/8_eco_place.odb $(BUILD)/8_eco_nets.txt &: $(BUILD)/eco.inputs
	DATABASE=$(BUILD)/8_route.odb SPEF=$(BUILD)/8_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/8_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/8_eco.log

eco-repair:
	@echo "eco-repair: EDIT must name the edit script of the change"
	@exit 1

else
# change on the routed block
# EDIT names a script that starts from 8_route.odb and writes 8_eco_edit.odb, with its new and changed cells in
# 8_eco_changed.txt, one name a line. The nets are recorded before it in a session of their own. The repair
# then works on the edit's cone alone, func at all corners and hold in each test mode and corner, and hands
# 8_eco_place.odb to the same routing rule as the whole-block repair.
$(BUILD)/8_eco_edit.odb $(BUILD)/8_eco_changed.txt $(BUILD)/8_eco_routed.txt &: $(BUILD)/eco_edit.inputs
	DATABASE=$(BUILD)/8_route.odb SPEF=$(BUILD)/8_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/8_extract.log
	$(OPENROAD) flow/eco_record.tcl 2>&1 | tee $(BUILD)/8_eco_record.log
	$(OPENROAD) $(EDIT) 2>&1 | tee $(BUILD)/8_eco_edit.log

ECO_REPAIRS := shift_slow shift_fast capture_slow capture_fast

$(BUILD)/8_eco_place.odb $(BUILD)/8_eco_nets.txt &: $(BUILD)/eco_repair.inputs
	MODE=func $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/8_eco_repair_func.log
	for step in $(ECO_REPAIRS); do \
	  MODE=$${step%_*} CORNER=$${step#*_} $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/8_eco_repair_$$step.log \
	    || exit 1; \
	done
	$(OPENROAD) flow/eco_wires.tcl 2>&1 | tee $(BUILD)/8_eco_wires.log

eco-repair: $(BUILD)/8_eco_place.odb
endif

# A routing session that stops on DRT-1231, or ends with markers against old nets, adds the nets to rip up to
# 8_eco_extra_nets.txt and ends with status 2. It then starts again from the placed database, six times at most.
# A session that routes but leaves a timing, slew or capacitance violation fails and writes no 8_eco.odb.
$(BUILD)/8_eco.odb: $(BUILD)/eco_route.inputs
	rm -f $(BUILD)/8_eco_extra_nets.txt $(BUILD)/8_eco_route.log
	for attempt in 1 2 3 4 5 6; do \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee -a $(BUILD)/8_eco_route.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 2 ]; then exit $$status; fi; \
	done; \
	echo "eco: routing did not finish in six attempts"; \
	exit 1

$(BUILD)/final.odb: $(BUILD)/finish.inputs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/9_finish.log

# GDS
# KLayout reads the DEF with a technology file whose LEF paths count from the DEF's folder, then puts the cells'
# layouts in. The SRAM models have no layout and stay empty cells, which sign-off treats as black boxes.
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  --reference-dir $(abspath $(BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lishui_acq -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/final_stamped.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/10_gds.log
	klayout -zz -rd in_gds=$(BUILD)/final_stamped.gds -rd out_gds=$@ -r flow/gds_release.py
	rm $(BUILD)/final_stamped.gds
	cd $(@D) && sha256sum $(@F) | tee $(@F).sha256

# shape check of two streams: make gds-xor SECOND=OTHER.gds
gds-xor: $(BUILD)/final.gds flow/gds_xor.drc
	klayout -b -r flow/gds_xor.drc -rd first=$< -rd second=$(SECOND) -rd report=$(BUILD)/gds_xor.txt
	grep -q '^xor PASS' $(BUILD)/gds_xor.txt

# fault case of the shape check: one M1 rectangle added to a copy must be found, on M1 alone
gds-xor-fault: $(BUILD)/final.gds flow/gds_xor.drc flow/gds_doctor.py
	@mkdir -p $(BUILD)/gds_xor_fault
	klayout -zz -rd in_gds=$< -rd out_gds=$(BUILD)/gds_xor_fault/doctored.gds -r flow/gds_doctor.py
	klayout -b -r flow/gds_xor.drc -rd first=$< -rd second=$(BUILD)/gds_xor_fault/doctored.gds \
	  -rd report=$(BUILD)/gds_xor_fault/xor.txt
	grep -q '^xor FAIL: 1 differences' $(BUILD)/gds_xor_fault/xor.txt
	grep -qx 'layer 19/0: 1 differences' $(BUILD)/gds_xor_fault/xor.txt
	rm $(BUILD)/gds_xor_fault/doctored.gds

# hand-off views
# Every view comes from the final database, each timing model from a session of its own mode and corner.
# Shift has no model: its three scan clocks are one clock at the ports, so the hold exceptions between them
# would cover every shift path.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_MODES := func capture
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
LAYOUT_VIEWS := $(addprefix $(VIEWS)/lishui_acq,.lef .v _pg.v _max.spef _min.spef)

# The block's figures are kept beside each model for its comparison.
.SECONDARY: $(foreach model,$(VIEW_MODELS),$(VIEWS_WORK)/$(model).figures)

views: $(BUILD)/final.gds $(LAYOUT_VIEWS) $(VIEWS_WORK)/lef_check.pass \
	$(foreach mode,func shift capture,$(VIEWS)/lishui_acq_$(mode).sdc) \
	$(foreach model,$(VIEW_MODELS),$(VIEWS)/lishui_acq_$(model).lib $(VIEWS_WORK)/compare_$(model).pass)

$(LAYOUT_VIEWS) &: $(BUILD)/final.odb flow/views_layout.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	DATABASE=$< VIEWS=$(VIEWS) WORK=$(VIEWS_WORK) $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEWS_WORK)/layout.log

$(VIEWS_WORK)/lef_check.pass: $(VIEWS)/lishui_acq.lef $(BUILD)/final.odb flow/views_lef_check.tcl
	LEF=$< DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/views_lef_check.tcl 2>&1 | tee $(VIEWS_WORK)/lef_check.log
	touch $@

# the constraints as the chip reads them, with the port budgets resolved on the final tree
$(VIEWS)/lishui_acq_%.sdc: constraints/%.sdc $(BUILD)/final.odb $(SETUP) flow/views_constraints.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	MODE=$* DATABASE=$(BUILD)/final.odb SDC=$@ $(OPENROAD) flow/views_constraints.tcl 2>&1 | tee $(VIEWS_WORK)/$*_sdc.log

# constraints for the timing models, without the input driver and the output load
$(VIEWS_WORK)/%.sdc: constraints/%.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl $< $@

# One session writes the model and the block's own figures. The slow corner reads the maximum RC, the fast one
# the minimum.
$(VIEWS)/lishui_acq_%.lib $(VIEWS_WORK)/%.figures: $(BUILD)/final.odb $(VIEWS)/lishui_acq_max.spef \
	$(VIEWS)/lishui_acq_min.spef $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(mode).sdc) $(SEQUENTIAL_LIBS) \
	flow/views_timing.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DATABASE=$< WORK=$(VIEWS_WORK) \
	  SPEF=$(VIEWS)/lishui_acq_$(if $(findstring slow,$*),max,min).spef MODEL=$(VIEWS)/lishui_acq_$*.lib \
	  FIGURES=$(VIEWS_WORK)/$*.figures $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/$*.log

# the model on the chip's timer against the block's figures
$(VIEWS_WORK)/compare_%.pass: $(VIEWS)/lishui_acq_%.lib $(VIEWS_WORK)/%.figures flow/views_compare.tcl
	MODEL=$< FIGURES=$(VIEWS_WORK)/$*.figures WORK=$(VIEWS_WORK) sta -no_init -no_splash -exit flow/views_compare.tcl \
	  2>&1 | tee $(VIEWS_WORK)/compare_$*.log
	touch $@

# comparison fault case
# tests/cases/views_model holds run 20's func model at SS and the block's figures from its session, with 25 ps
# added to the latest clk_core insertion and to the setup of adc_data[0], as a driving cell on the clock port
# would add. views-fault-case writes it from a built model, and the comparison must reject exactly those rows.
VIEWS_FAULT := tests/cases/views_model

views-fault-case: $(VIEWS)/lishui_acq_func_slow.lib $(VIEWS_WORK)/func_slow.figures
	@mkdir -p $(VIEWS_FAULT)
	perl -0pe 's/comment\s*: "";/comment : "func model at SS with two arcs moved by 25 ps, written by make views-fault-case";/; \
	  s/(pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 25)/se; \
	  s/(pin\("adc_data\[0\]"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 25)/se' \
	  $< > $(VIEWS_FAULT)/lishui_acq_doctored.lib
	(echo '# block figures of the func model at SS, written by make views-fault-case'; \
	  cat $(VIEWS_WORK)/func_slow.figures) > $(VIEWS_FAULT)/block.figures

views-fault: $(VIEWS_FAULT)/lishui_acq_doctored.lib $(VIEWS_FAULT)/block.figures flow/views_compare.tcl
	@mkdir -p $(BUILD)/views_fault
	! MODEL=$< FIGURES=$(VIEWS_FAULT)/block.figures WORK=$(BUILD)/views_fault sta -no_init -no_splash -exit \
	  flow/views_compare.tcl > $(BUILD)/views_fault/compare.log 2>&1
	grep FAIL $(BUILD)/views_fault/compare.log
	grep -Eq '^insertion_max +clk_core .* FAIL$$' $(BUILD)/views_fault/compare.log
	grep -Eq '^setup +adc_data\[0\] .* FAIL$$' $(BUILD)/views_fault/compare.log
	grep -q '^COMPARE FAIL lishui_acq_doctored: 2 of ' $(BUILD)/views_fault/compare.log

# checks
# each mode's constraints on the synthesized netlist; a name that matches nothing fails
check-sdc: $(BUILD)/synth.v $(SETUP)
	for mode in func shift capture; do \
	  MODE=$$mode $(OPENROAD) flow/check_sdc.tcl > $(BUILD)/check_sdc_$$mode.log 2>&1 || exit 1; \
	  if grep -E 'STA-0(35[0-9]|36[0-9]|47[0-9])' $(BUILD)/check_sdc_$$mode.log; then exit 1; fi; \
	  grep -A3 'constraints read\|^Warning' $(BUILD)/check_sdc_$$mode.log; \
	done

OUTLINE_TABLE := tests/cases/outline_release_1_7.tsv

check-floorplan: $(BUILD)/5_place.odb $(OUTLINE_TABLE)
	DATABASE=$(BUILD)/5_place.odb OUTLINE_TABLE=$(OUTLINE_TABLE) $(OPENROAD) scripts/check_floorplan.tcl

# floorplan check on spares of cluster 38 reconnected in memory, and its rejected tables
USED_SPARES_DATABASE ?= $(BUILD)/5_place.odb

.PHONY: check-used-spares
check-used-spares: $(USED_SPARES_DATABASE)
	DATABASE=$< $(OPENROAD) tests/used_spares/run.tcl

# kept outline and pins
# The table is written once from release 1.7's routed database, named on the command line:
# make outline-table RELEASE_DATABASE=FILE
outline-table:
	test -f "$(RELEASE_DATABASE)"
	DATABASE=$(RELEASE_DATABASE) RELEASE=1.7 TABLE=$(OUTLINE_TABLE) $(OPENROAD) scripts/outline_table.tcl

# fault case of the outline check: a floorplan one 0.432 um column wider must fail on its outline and its pins
WIDER := $(BUILD)/wider_core

outline-fault: $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl scripts/check_floorplan.tcl $(OUTLINE_TABLE)
	@mkdir -p $(WIDER)
	EXTRA_COLUMNS=1 FLOORPLAN_OUTPUT=$(WIDER)/2_floorplan.odb $(OPENROAD) flow/floorplan.tcl > $(WIDER)/2_floorplan.log 2>&1
	! DATABASE=$(WIDER)/2_floorplan.odb OUTLINE_TABLE=$(OUTLINE_TABLE) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(WIDER)/check.log 2>&1
	grep -E '^FAIL (outline|pins|pin_order) ' $(WIDER)/check.log
	grep -q '^FAIL outline ' $(WIDER)/check.log
	grep -q '^FAIL pins ' $(WIDER)/check.log

ci-place: $(BUILD)/5_place.odb
	$(OPENROAD) flow/check_place.tcl 2>&1 | tee $(BUILD)/check_place.log
	cp $(BUILD)/5_place.odb $(BUILD)/ci_place.odb

# picture of the placed block
image: $(BUILD)/5_place.png

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/image.tcl flow/image.py
	$(OPENROAD) flow/image.tcl
	klayout -zz -rd layout=$(BUILD)/5_place.def -rd png=$@ -r flow/image.py

# picture of the routed block
image-routed: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.odb flow/image.py
	klayout -zz -rd layout=$(BUILD)/final.def -rd png=$@ -rd routed=1 -r flow/image.py

# hand-off pictures of the routed block: cells by unit, and the clk_core tree by stage
pictures: $(BUILD)/units.png $(BUILD)/clock_tree.png

$(BUILD)/picture_cells.tsv: $(BUILD)/final.odb flow/picture_cells.tcl flow/units.tcl
	DATABASE=$< CELLS=$@ $(OPENROAD) flow/picture_cells.tcl 2>&1 | tee $(BUILD)/picture_cells.log

$(BUILD)/units.png: $(BUILD)/picture_cells.tsv flow/picture.py
	klayout -zz -rd kind=units -rd dump=$< -rd png=$@ -r flow/picture.py

$(BUILD)/picture_clock.tsv: $(BUILD)/final.odb flow/picture_clock.tcl
	DATABASE=$< TREE=$@ $(OPENROAD) flow/picture_clock.tcl 2>&1 | tee $(BUILD)/picture_clock.log

$(BUILD)/clock_tree.png: $(BUILD)/picture_clock.tsv flow/picture.py
	klayout -zz -rd kind=clock -rd dump=$< -rd png=$@ -r flow/picture.py

clean:
	rm -rf $(BUILD)

# bump feed points for sign-off's drop analysis, written by the power-grid stage
power-sources: $(BUILD)/4_pdn.odb
	cp $(BUILD)/power_sources.toml signoff/lishui_acq.power.toml

# scan chain description for the test team, from the final database
chains: $(BUILD)/chains.txt

$(BUILD)/chains.txt: $(BUILD)/final.odb scripts/chains.tcl
	DATABASE=$(BUILD)/final.odb CHAINS=$@ $(OPENROAD) scripts/chains.tcl 2>&1 | tee $(BUILD)/chains.log

# closing check of the ECO stage's routed block: func, shift and capture at SS and FF, each a session of its own
ECO_CHECKS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

eco-check: $(BUILD)/8_eco_check.log

$(BUILD)/8_eco_check.log: $(BUILD)/8_eco.odb flow/eco_check.tcl $(SEQUENTIAL_LIBS) $(wildcard constraints/*.sdc)
	rm -f $@.new
	for check in $(ECO_CHECKS); do \
	  MODE=$${check%_*} CORNER=$${check#*_} $(OPENROAD) flow/eco_check.tcl > $(BUILD)/8_eco_check_$$check.log 2>&1; \
	  status=$$?; grep '^eco check' $(BUILD)/8_eco_check_$$check.log | tee -a $@.new; \
	  if [ $$status -ne 0 ]; then echo "eco check $$check: FAIL"; exit 1; fi; \
	done
	mv $@.new $@

# fault case of the closing check: clk_core at 900 ps must fail func at SS
eco-check-fault: $(BUILD)/8_eco.odb flow/eco_check.tcl $(SEQUENTIAL_LIBS)
	sed 's/-period 1000 \[get_ports clk_core\]/-period 900 [get_ports clk_core]/' constraints/func.sdc > $(BUILD)/func_900ps.sdc
	grep -q -- '-period 900 \[get_ports clk_core\]' $(BUILD)/func_900ps.sdc
	! MODE=func CORNER=slow SDC=$(BUILD)/func_900ps.sdc $(OPENROAD) flow/eco_check.tcl > $(BUILD)/eco_check_fault.log 2>&1
	grep -E '^eco check func slow: setup worst -[0-9.]+ ps, [1-9][0-9]* endpoints below zero' $(BUILD)/eco_check_fault.log

# whole sign-off and the project's own checks
signoff: $(BUILD)/final.gds $(BUILD)/chains.txt views pictures image-routed
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff.sh
