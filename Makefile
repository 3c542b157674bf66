# Damselfly-QEq implementation flow

NUM_CORES ?= 4
BUILD ?= build
PARTITION := qeq_partition
TOP := damselfly_qeq

SETTINGS_qeq_partition ?= flow/qeq_partition.tcl
SETTINGS_damselfly_qeq ?= flow/damselfly_qeq.tcl
MACRO_SCRIPT_qeq_partition := flow/macro_place.py
MACRO_SCRIPT_damselfly_qeq := flow/top_macro_place.py

# RTL of each level, as its design file lists it
rtl_of = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
PLATFORM := flow/platform.tcl flow/common.tcl
ABSTRACT := $(BUILD)/$(PARTITION)/abstract

.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-abstract partition-abstract-early \
        partition-cts partition-route partition-final top-synth top-floorplan top-place top-cts top-route top-final early pictures pictures-final check-floorplan FORCE
.SECONDARY:

partition-synth: $(BUILD)/$(PARTITION)/1_synth.v
partition-floorplan: $(BUILD)/$(PARTITION)/2_floorplan.odb
partition-gpl: $(BUILD)/$(PARTITION)/3_gpl.odb $(BUILD)/$(PARTITION)/3_gpl.checked
partition-place: $(BUILD)/$(PARTITION)/3_place.odb $(BUILD)/$(PARTITION)/3_place.checked
partition-abstract: $(ABSTRACT)/$(PARTITION).lef $(ABSTRACT)/$(PARTITION)_ss.lib \
  $(ABSTRACT)/$(PARTITION)_tt.lib $(ABSTRACT)/$(PARTITION)_ff.lib
partition-cts: $(BUILD)/$(PARTITION)/4_cts.odb
partition-route: $(BUILD)/$(PARTITION)/5_2_route.odb
partition-eco: $(BUILD)/$(PARTITION)/5_3_eco.odb
partition-final: $(BUILD)/$(PARTITION)/6_final.gds
top-synth: $(BUILD)/$(TOP)/1_synth.v
top-floorplan: $(BUILD)/$(TOP)/2_floorplan.odb
top-place: $(BUILD)/$(TOP)/3_place.odb $(BUILD)/$(TOP)/3_place.checked
top-cts: $(BUILD)/$(TOP)/4_cts.odb
top-route: $(BUILD)/$(TOP)/5_2_route.odb
top-final: $(BUILD)/$(TOP)/6_final.gds

# Stage environment and runners
STAGE_ENV = SETTINGS=$(SETTINGS_$*) BUILD_DIR=$(BUILD)/$* NUM_CORES=$(NUM_CORES)
LOG = $(BUILD)/$*/logs
run_openroad = $(STAGE_ENV) $(3) openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(2) \
  > $(LOG)/$(1).log 2>&1 || { tail -40 $(LOG)/$(1).log; exit 1; }
run_python = $(STAGE_ENV) openroad -python -no_splash -exit $(2) \
  > $(LOG)/$(1).log 2>&1 || { tail -40 $(LOG)/$(1).log; exit 1; }
stamp = python3 flow/content_stamp.py $@ $(filter-out FORCE,$^) $(1)

# Stage inputs by content
$(BUILD)/%/stamps/synth: FORCE
	@$(call stamp,$(SETTINGS_$*) flow/platform.tcl flow/synth.tcl designs/$*.json $(call rtl_of,$*))
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/floorplan.tcl flow/power.tcl flow/pdn_*.tcl \
	  flow/settings.py $(MACRO_SCRIPT_$*) flow/scan_swap.py flow/pin_place.py)
$(BUILD)/%/stamps/gpl: $(BUILD)/%/2_floorplan.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/global_place.tcl flow/scan_stitch.py)
$(BUILD)/%/stamps/place: $(BUILD)/%/3_gpl.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/place.tcl constraints/$*_func.sdc)
$(BUILD)/%/stamps/checks_3_gpl: $(BUILD)/%/3_gpl.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/check_design.tcl constraints/$*_func.sdc constraints/$*_shift.sdc)
$(BUILD)/%/stamps/checks_3_place: $(BUILD)/%/3_place.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/check_design.tcl constraints/$*_func.sdc constraints/$*_shift.sdc)

# Synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(LOG)
	$(STAGE_ENV) yosys -c flow/synth.tcl > $(LOG)/1_synth.log 2>&1 || { tail -40 $(LOG)/1_synth.log; exit 1; }

# Floorplan: outline, scan swap, macros and fences, taps and grid, pins
# The scan swap comes before the fences, because a swapped flop is a new
# instance and would leave its fence.
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run_openroad,2_1_outline,flow/floorplan.tcl)
	$(call run_python,2_2_scan,flow/scan_swap.py $(BUILD)/$*/2_1_outline.odb $(BUILD)/$*/2_2_scan.odb)
	$(call run_python,2_2_macros,$(MACRO_SCRIPT_$*) $(BUILD)/$*/2_2_scan.odb $(BUILD)/$*/2_2_macros.odb)
	$(call run_openroad,2_3_power,flow/power.tcl)
	$(call run_python,2_4_pins,flow/pin_place.py $(BUILD)/$*/2_3_power.odb $@)

# Global placement and scan stitching
$(BUILD)/%/3_gpl.odb: $(BUILD)/%/stamps/gpl
	$(call run_openroad,3_1_gpl,flow/global_place.tcl)
	$(call run_python,3_2_scan_stitch,flow/scan_stitch.py $(BUILD)/$*/3_1_gpl.odb $@ $(BUILD)/$*/scan_chains.txt)

# Repair and detailed placement
$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
	$(call run_openroad,3_3_place,flow/place.tcl)

# Clock tree, routing and the final layout
$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/cts.tcl flow/taps.tcl constraints/$*_func.sdc)
$(BUILD)/%/stamps/grt: $(BUILD)/%/4_cts.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/global_route.tcl flow/route_setup.tcl constraints/$*_func.sdc)
$(BUILD)/%/stamps/route: $(BUILD)/%/5_1_grt.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/detail_route.tcl)
$(BUILD)/%/stamps/eco: $(BUILD)/%/5_2_route.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/eco.tcl flow/eco_route.tcl flow/wire_ceiling.tcl flow/taps.tcl flow/route_setup.tcl constraints/$*_func.sdc)
$(BUILD)/%/stamps/vt: $(BUILD)/%/5_3_eco.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/vt_eco.tcl constraints/$*_func.sdc)
$(BUILD)/%/stamps/final: $(BUILD)/%/5_4_vt.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/finish.tcl flow/power_mesh.tcl flow/stream.tcl)
$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts
	$(call run_openroad,4_cts,flow/cts.tcl)
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/stamps/grt
	$(call run_openroad,5_1_grt,flow/global_route.tcl)
$(BUILD)/%/5_2_route.odb: $(BUILD)/%/stamps/route
	$(call run_openroad,5_2_route,flow/detail_route.tcl)
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/stamps/eco
	rm -f $(BUILD)/$*/5_3_eco_unrouted.odb
	$(call run_openroad,5_3_eco,flow/eco.tcl)
	if [ -f $(BUILD)/$*/5_3_eco_unrouted.odb ]; then \
	  $(call run_openroad,5_3_eco_route,flow/eco_route.tcl); fi
$(BUILD)/%/5_4_vt.odb: $(BUILD)/%/stamps/vt
	$(call run_openroad,5_4_vt,flow/vt_eco.tcl)
$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/final
	$(call run_openroad,6_final,flow/finish.tcl)
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	$(STAGE_ENV) tclsh flow/stream.tcl > $(LOG)/6_stream.log 2>&1 || { tail -40 $(LOG)/6_stream.log; exit 1; }

# Flow checks after global and after detailed placement, a session a mode
$(BUILD)/%/3_gpl.checked: $(BUILD)/%/stamps/checks_3_gpl
	$(call run_openroad,3_2_check_func,flow/check_design.tcl,MODE=func STAGE=3_gpl)
	$(call run_openroad,3_2_check_shift,flow/check_design.tcl,MODE=shift STAGE=3_gpl)
	@touch $@
$(BUILD)/%/3_place.checked: $(BUILD)/%/stamps/checks_3_place
	$(call run_openroad,3_4_check_func,flow/check_design.tcl,MODE=func STAGE=3_place)
	$(call run_openroad,3_4_check_shift,flow/check_design.tcl,MODE=shift STAGE=3_place)
	@touch $@

# Partition abstract: Liberty at each corner in its own session, then the LEF
$(BUILD)/%/stamps/abstract: $(BUILD)/%/6_final.odb FORCE
	@$(call stamp,$(SETTINGS_$*) $(PLATFORM) flow/abstract.tcl constraints/$*_func.sdc)
$(BUILD)/%/abstract/views.ok: $(BUILD)/%/stamps/abstract
	$(call run_openroad,4_abstract_ss,flow/abstract.tcl,CORNER=ss)
	$(call run_openroad,4_abstract_tt,flow/abstract.tcl,CORNER=tt)
	$(call run_openroad,4_abstract_ff,flow/abstract.tcl,CORNER=ff)
	@touch $@
$(ABSTRACT)/$(PARTITION).lef $(ABSTRACT)/$(PARTITION)_ss.lib $(ABSTRACT)/$(PARTITION)_tt.lib \
  $(ABSTRACT)/$(PARTITION)_ff.lib: $(ABSTRACT)/views.ok
# Early views from the partition's clock tree, on estimated wires, for a
# top that starts while the partition routes (PARTITION_VIEWS in the top's
# settings); the final views replace them before the top's detailed route.
partition-abstract-early: $(BUILD)/$(PARTITION)/abstract_4_cts/views.ok
$(BUILD)/%/abstract_4_cts/views.ok: $(BUILD)/%/4_cts.odb
	$(call run_openroad,4_abstract_early_ss,flow/abstract.tcl,CORNER=ss ABSTRACT_STAGE=4_cts)
	$(call run_openroad,4_abstract_early_tt,flow/abstract.tcl,CORNER=tt ABSTRACT_STAGE=4_cts)
	$(call run_openroad,4_abstract_early_ff,flow/abstract.tcl,CORNER=ff ABSTRACT_STAGE=4_cts)
	@touch $@
$(BUILD)/$(TOP)/stamps/floorplan: $(ABSTRACT)/$(PARTITION).lef $(ABSTRACT)/$(PARTITION)_ss.lib
$(BUILD)/$(TOP)/stamps/gpl: $(BUILD)/$(PARTITION)/3_gpl.odb
$(BUILD)/$(TOP)/stamps/place: $(ABSTRACT)/$(PARTITION)_ss.lib

# Layout pictures
pictures: $(BUILD)/$(PARTITION)/pictures/3_place.png $(BUILD)/$(TOP)/pictures/3_place.png
$(BUILD)/%/pictures/3_place.png: $(BUILD)/%/3_place.odb
	$(call run_openroad,5_pictures,flow/pictures.tcl)
	klayout -zz -r flow/picture.py -rd folder=$(BUILD)/$*/pictures > $(LOG)/5_picture.log 2>&1

# Routed layout pictures, from the final DEF
pictures-final: $(BUILD)/$(PARTITION)/pictures/6_final.png
$(BUILD)/%/pictures/6_final.png: $(BUILD)/%/6_final.odb $(BUILD)/%/pictures/3_place.png
	cp $(BUILD)/$*/6_final.def $(BUILD)/$*/pictures/6_final.def
	klayout -zz -r flow/picture.py -rd folder=$(BUILD)/$*/pictures -rd stage=6_final > $(LOG)/6_picture.log 2>&1

# Floorplan and scan targets, as CI holds them after global placement
check-floorplan: partition-gpl
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PARTITION) \
	  --settings $(SETTINGS_qeq_partition) --build $(BUILD)/$(PARTITION) --stage 3_gpl

# Constraints and taps before routing
early: partition-place top-place
	signoff run signoff/$(PARTITION).toml -j $(NUM_CORES) --early $(BUILD)/$(PARTITION)/3_place.odb \
	  --out $(BUILD)/signoff_early/$(PARTITION)
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) --early $(BUILD)/$(TOP)/3_place.odb \
	  --out $(BUILD)/signoff_early/$(TOP)

# Sign-off of both levels, the partition first, then the project's own checks
# Every check runs whatever the others give, and the last line fails if any
# of them did. Only SIGNOFF PASS counts as passed. The flat timing reads
# the sign-off's netlists and parasitics.
REPORTS := $(BUILD)/signoff_reports
check = $(1) > $(REPORTS)/$(2).txt 2>&1; echo $$? > $(REPORTS)/$(2).status; tail -2 $(REPORTS)/$(2).txt
signoff_check = signoff run signoff/$(1).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(1) > $(REPORTS)/signoff_$(1).txt 2>&1; \
  grep -q '^SIGNOFF PASS' $(REPORTS)/signoff_$(1).txt; echo $$? > $(REPORTS)/signoff_$(1).status; tail -2 $(REPORTS)/signoff_$(1).txt
.PHONY: signoff
signoff: partition-final partition-abstract top-final
	@rm -rf $(REPORTS) && mkdir -p $(REPORTS)
	$(call signoff_check,$(PARTITION))
	$(call signoff_check,$(TOP))
	$(call check,python3 scripts/scan_shift.py $(PARTITION),scan_shift_$(PARTITION))
	$(call check,python3 scripts/scan_shift.py $(TOP),scan_shift_$(TOP))
	$(call check,python3 scripts/four_state_reset.py --netlist $(BUILD)/$(PARTITION)/6_final.v \
	  --build $(BUILD)/own_checks/four_state_partition,four_state_$(PARTITION))
	$(call check,python3 scripts/four_state_reset.py --netlist $(BUILD)/$(TOP)/6_final.v \
	  --netlist $(BUILD)/$(PARTITION)/6_final.v --build $(BUILD)/own_checks/four_state_top,four_state_$(TOP))
	$(call check,python3 scripts/targets.py $(PARTITION) --odb $(BUILD)/$(PARTITION)/6_final.odb,targets_$(PARTITION))
	$(call check,python3 scripts/targets.py $(TOP) --odb $(BUILD)/$(TOP)/6_final.odb,targets_$(TOP))
	$(call check,openroad -python -no_splash -exit scripts/legal_placement.py $(BUILD)/$(TOP)/6_final.odb,legal_placement_$(TOP))
	$(call check,python3 scripts/flat_timing.py,flat_timing)
	$(call check,python3 scripts/latency_legs.py,latency_legs)
	@cd $(REPORTS) && failed=0 && for status in *.status; do \
	  printf '%-28s %s\n' $${status%.status} $$(test "$$(cat $$status)" = 0 && echo pass || echo FAIL); \
	  test "$$(cat $$status)" = 0 || failed=1; done; exit $$failed

# Checks run on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
