# Kutno-EDG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := kutno_edg
BUILD := build/$(DESIGN)
THREADS := 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD_DIR := $(BUILD)
export FLOW_THREADS := $(THREADS)
export TMPDIR := /tmp

# A stage's log takes everything it prints, and its last lines are shown when it fails.
# OpenROAD runs with address-space randomization off: with it on, the clock tree builder
# gave three different trees in seven runs of one placed database at 8 threads, and every
# later stage then differed, while with it off eight runs gave the same tree.
# The tree also follows the size of the environment, which moves the heap: a stage under
# `make signoff` and one under `make final` built different trees, so OpenROAD gets only
# the variables below. The checkout's path moves it too, which nothing here can fix.
OPENROAD_ENV := PATH FLOW_HOME PDK_ROOT PYTHON_EXE BUILD_DIR FLOW_THREADS TMPDIR CORNER MODE EXTRA_SDC \
  REPAIR_IN REPAIR_OUT ECO_IN ECO_OUT
OPENROAD := setarch $(shell uname -m) -R env -i \
  $$(for name in $(OPENROAD_ENV); do [ -z "$${!name+x}" ] || echo "$$name=$${!name}"; done) openroad
openroad_only = start=$$(date +%s); \
  $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

define run
	$(call openroad_only,$(1),$(2))
	@grep -h '^[0-9]_[a-z0-9_]*: cells' $(2) || true
endef
LIBRARY := flow/lib.tcl flow/kutno_edg/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/kutno_edg.sdc /opt/signoff/sdc.tcl

SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib $(BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: synth floorplan place ci cts route final views model signoff clean FORCE test

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_5_eco.odb
final: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(DESIGN)_fast.lib

# Stage stamps
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds
# a hash of its inputs and of the stamp before it, and is rewritten only when that differs.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ sha256sum $(1); yosys -V; openroad -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) design.json flow/synth.tcl flow/kutno_edg/setup.tcl)

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/floorplan.tcl flow/scan.tcl $(wildcard flow/kutno_edg/floorplan.tcl flow/kutno_edg/sram_halo.py flow/kutno_edg/pins.tcl flow/kutno_edg/pin_order.txt flow/kutno_edg/slices.tcl flow/kutno_edg/camif.tcl flow/kutno_edg/regions.tcl flow/kutno_edg/pdn.tcl))

$(BUILD)/3_1_place_gp.stamp: $(BUILD)/2_floorplan.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/global_place.tcl flow/scan.tcl)

$(BUILD)/3_place.stamp: $(BUILD)/3_1_place_gp.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/place.tcl)

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/cts.tcl flow/cts_repair.tcl flow/kutno_edg/reset_tree.tcl flow/kutno_edg/clock.tcl flow/kutno_edg/clock_local.tcl flow/kutno_edg/clock_procs.tcl)

$(BUILD)/5_route.stamp: $(BUILD)/4_cts.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/route.tcl)

$(BUILD)/5_2_route_repair.stamp: $(BUILD)/5_route.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/route_repair.tcl flow/antenna_diodes.tcl flow/extract.tcl flow/check_timing.tcl)

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route_repair.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/route_repair.tcl flow/antenna_diodes.tcl flow/extract.tcl flow/check_timing.tcl)

$(BUILD)/5_4_eco.stamp: $(BUILD)/5_3_eco.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/route_repair.tcl flow/antenna_diodes.tcl flow/extract.tcl flow/check_timing.tcl)

$(BUILD)/5_5_eco.stamp: $(BUILD)/5_4_eco.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/eco.tcl flow/antenna_diodes.tcl flow/extract.tcl flow/check_timing.tcl)

$(BUILD)/6_final.stamp: $(BUILD)/5_5_eco.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/final.tcl flow/extract.tcl flow/check_timing.tcl)

# SRAM views
# The kit gives A_DOUT a max_capacitance of 6.4e-14 pF, which is 64 fF written in farads,
# and repair_design stops on it (RSZ-0169). The flow reads copies that say 0.064 pF.
$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

# Stages
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp | $(SRAM_LIBS)
	start=$$(date +%s); SYNTH_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl; \
	  echo "flow/synth.tcl: $$(( $$(date +%s) - start )) s"
	@tail -n 1 $(BUILD)/reports/1_synth.metrics

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp | $(BUILD)/1_synth.v
	$(call run,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

$(BUILD)/3_1_place_gp.odb: $(BUILD)/3_1_place_gp.stamp | $(BUILD)/2_floorplan.odb
	$(call run,flow/global_place.tcl,$(BUILD)/logs/3_1_place_gp.log)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp | $(BUILD)/3_1_place_gp.odb
	$(call run,flow/place.tcl,$(BUILD)/logs/3_place.log)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp | $(BUILD)/3_place.odb
	$(call run,flow/cts.tcl,$(BUILD)/logs/4_1_cts.log)
	$(call run,flow/cts_repair.tcl,$(BUILD)/logs/4_cts.log)

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp | $(BUILD)/4_cts.odb
	$(call run,flow/route.tcl,$(BUILD)/logs/5_route.log)

$(BUILD)/5_2_route_repair.odb: $(BUILD)/5_2_route_repair.stamp | $(BUILD)/5_route.odb
	$(call run,flow/route_repair.tcl,$(BUILD)/logs/5_2_route_repair.log)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp | $(BUILD)/5_2_route_repair.odb
	export REPAIR_IN=5_2_route_repair REPAIR_OUT=5_3_eco; $(call run,flow/route_repair.tcl,$(BUILD)/logs/5_3_eco.log)

# A third round takes the tail that the second round's new nets and antenna diodes left: in
# the first routed run of the designed clock structure, a table write-data buffer of the
# second round drove 0.45 pF, and diodes took two buffers to a fanout of 9.
$(BUILD)/5_4_eco.odb: $(BUILD)/5_4_eco.stamp | $(BUILD)/5_3_eco.odb
	export REPAIR_IN=5_3_eco REPAIR_OUT=5_4_eco; $(call run,flow/route_repair.tcl,$(BUILD)/logs/5_4_eco.log)

# The ECO runs up to three times, and a round whose input meets every closure margin on its
# extracted wires passes it on unchanged.
$(BUILD)/5_5_eco.odb: $(BUILD)/5_5_eco.stamp | $(BUILD)/5_4_eco.odb
	export ECO_IN=5_4_eco ECO_OUT=5_5_eco_1; $(call run,flow/eco.tcl,$(BUILD)/logs/5_5_eco_1.log)
	export ECO_IN=5_5_eco_1 ECO_OUT=5_5_eco_2; $(call run,flow/eco.tcl,$(BUILD)/logs/5_5_eco_2.log)
	export ECO_IN=5_5_eco_2 ECO_OUT=5_5_eco; $(call run,flow/eco.tcl,$(BUILD)/logs/5_5_eco.log)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp | $(BUILD)/5_5_eco.odb
	$(call run,flow/final.tcl,$(BUILD)/logs/6_final.log)

# The KLayout technology is written with absolute LEF paths, since a relative one counts
# from the DEF's folder and the GDS would lose its vias with only a warning. The SRAM's LEF
# names bit-cell placeholders that its GDS leaves empty, as the platform notes.
$(BUILD)/6_final.gds: export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --reference-dir $(abspath $(BUILD)) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds" \
	  -rd seal_file="" -rd out_file=$(BUILD)/6_final.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log
	mv $(BUILD)/6_final.tmp.gds $@

# Hand-off views: GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF at each corner.
# The pin table is checked against the team's pin order last, and a layout that breaks the
# order fails the target.
PIN_ORDER := flow/kutno_edg/pin_order.txt

$(BUILD)/views.stamp: $(BUILD)/6_final.stamp FORCE
	$(call stamp,$< $(LIBRARY) $(SDC) flow/views.tcl flow/views_abstract.tcl scripts/pin_table.py $(PIN_ORDER))

$(BUILD)/views/$(DESIGN)_fast.lib: $(BUILD)/views.stamp | $(BUILD)/6_final.gds
	rm -rf $(BUILD)/views
	$(call openroad_only,flow/views_abstract.tcl,$(BUILD)/logs/views_abstract.log)
	export CORNER=slow; $(call openroad_only,flow/views.tcl,$(BUILD)/logs/views_slow.log)
	export CORNER=fast; $(call openroad_only,flow/views.tcl,$(BUILD)/logs/views_fast.log)
	@grep -h '^views' $(BUILD)/logs/views_abstract.log $(BUILD)/logs/views_slow.log $(BUILD)/logs/views_fast.log
	cp $(BUILD)/6_final.v $(BUILD)/views/$(DESIGN).v
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds
	python3 scripts/pin_table.py --def $(BUILD)/6_final.def --order $(PIN_ORDER) --out $(BUILD)/reports/pin_table.rst

# CI: the flow through global placement, its constraints in each mode, the project's own
# placement checks, and the early sign-off run on the placed database
ci: $(BUILD)/3_1_place_gp.odb
	for mode in func shift; do \
	  export MODE=$$mode; $(call openroad_only,flow/check_mode.tcl,$(BUILD)/logs/check_$$mode.log); \
	done
	python3 scripts/check_floorplan.py --db $(BUILD)/2_floorplan.odb
	python3 scripts/check_floorplan.py --db $(BUILD)/3_1_place_gp.odb --stage placed --scan
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_1_place_gp.odb --out build/signoff/$(DESIGN).ci -j $(THREADS)

model:
	python3 -m pytest model

# The full run from a clean checkout to GDS, then sign-off and the project's own checks.
# Every step runs, each own check fails on a miss, and the run fails at the end if any step
# failed, so that one run gives every figure.
SIGNOFF_OUT := build/signoff/$(DESIGN)
# A release run passes --release (nothing may be open); sign-off refuses --record with it,
# so the record is renewed in a run of its own first.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD)
	$(MAKE) final
	status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	step signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	step python3 scripts/check_floorplan.py --db $(BUILD)/6_final.odb --stage placed --scan; \
	step python3 scripts/check_slices.py --sites $(BUILD)/slice_sites.tsv --db $(BUILD)/6_final.odb; \
	for mode in func shift; do \
	  step env MODE=$$mode DATABASE=$(BUILD)/6_final.odb SITES=$(BUILD)/slice_sites.tsv SPEF=$(BUILD)/6_final_slow.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_slice_paths.tcl; \
	done; \
	step python3 scripts/scan_shift/scan_shift.py --odb $(BUILD)/6_final.odb --chains $(BUILD)/reports/scan_chains.txt; \
	step python3 scripts/four_state.py --netlist $(BUILD)/6_final.v --work build/tests/four_state_final; \
	for mode in func shift; do for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  step env MODE=$$mode CORNER=$${corner%%:*} DATABASE=$(BUILD)/6_final.odb \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef OUT=$(BUILD)/clock_figures \
	    openroad -exit -no_init scripts/clock_figures.tcl; \
	done; done; \
	step $(MAKE) views THREADS=$(THREADS); \
	step python3 scripts/compare_views.py --build $(BUILD); \
	exit $$status

clean:
	rm -rf $(BUILD)

# The test command that CI runs
test:
	scripts/run_tests.sh
