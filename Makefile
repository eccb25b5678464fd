# ==============================================================
# Makefile   tsa implementation: synthesis, layout and checks
# ==============================================================

.DEFAULT_GOAL := flow

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS      ?= 6
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON       ?= python3

BUILD     := build
FLOW      := $(BUILD)/flow
SYNTH_DIR := $(FLOW)/synth
STAMPS    := $(FLOW)/stamps

FLOW_SDC  := constraints/tsa_flow.sdc
MODE_SDCS := constraints/tsa_func_hi.sdc constraints/tsa_func_lo.sdc constraints/tsa_shift.sdc
SETTINGS  := flow/settings.tcl

# ==============================================================
# Sources and libraries
# ==============================================================

RTL := rtl/tsa_pkg.sv \
       $(filter-out rtl/tsa_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
       $(sort $(wildcard rtl/cells/*.sv)) \
       $(sort $(wildcard rtl/macros/*.sv))

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64, \
                $(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

include tools/tools.mk
include tools/sim.mk

# Extraction runs in OpenROAD, as sign-off's does
EXTRACT := openroad -exit -no_init -threads $(THREADS)

export THREADS PLATFORM_DIR
export FLOW_DIR := $(abspath $(FLOW))
export FLOW_SDC
export NETLIST  := $(abspath $(SYNTH_DIR)/tsa.v)

# ==============================================================
# Stage inputs
# ==============================================================

# A stage reruns when the content of its inputs changes, the
# previous stage's result included, never for a date alone. Each
# stamp holds the hashes of its inputs and is rewritten only when
# they differ.
INPUTS_synth     := $(RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC)
INPUTS_floorplan := flow/floorplan.tcl $(SETTINGS) $(FLOW_SDC) $(SYNTH_DIR)/tsa.v
INPUTS_pdn       := flow/pdn.tcl $(SETTINGS) $(FLOW)/floorplan.def
INPUTS_scan      := flow/scan.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW)/pdn.def
INPUTS_place     := flow/place.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW)/scan.def
INPUTS_timing    := flow/timing.tcl $(SETTINGS) $(MODE_SDCS) $(FLOW)/place.def
INPUTS_cts       := flow/cts.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/shift_balance.tcl \
                    $(SETTINGS) $(FLOW_SDC) constraints/tsa_shift.sdc $(FLOW)/place.def
INPUTS_grt       := flow/grt.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW)/cts.def
INPUTS_route     := flow/route.tcl $(SETTINGS) $(FLOW)/grt.def
INPUTS_eco       := flow/eco.tcl tools/eco_repair.tcl flow/hold_trim.tcl scripts/hold_trim.py $(SETTINGS) \
                    $(MODE_SDCS) $(FLOW)/route.def
INPUTS_final     := flow/final.tcl flow/extract.tcl $(SETTINGS) $(FLOW)/eco.def
INPUTS_gds       := scripts/def_to_gds.py $(FLOW)/6_final.def
INPUTS_handoff   := flow/handoff.tcl flow/handoff_sdc.tcl $(SETTINGS) $(MODE_SDCS) $(FLOW)/6_final.odb \
                    $(FLOW)/6_final.spef $(FLOW)/6_final.v $(FLOW)/6_final.gds
INPUTS_cts_trial := flow/cts_trial.tcl flow/timing.tcl $(SETTINGS) $(FLOW_SDC) $(MODE_SDCS) $(FLOW)/place.def

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done
$(STAMPS)/pdn.inputs:       $(STAMPS)/floorplan.done
$(STAMPS)/scan.inputs:      $(STAMPS)/pdn.done
$(STAMPS)/place.inputs:     $(STAMPS)/scan.done
$(STAMPS)/timing.inputs:    $(STAMPS)/place.done
$(STAMPS)/cts_trial.inputs: $(STAMPS)/place.done
$(STAMPS)/cts.inputs:       $(STAMPS)/place.done
$(STAMPS)/grt.inputs:       $(STAMPS)/cts.done
$(STAMPS)/route.inputs:     $(STAMPS)/grt.done
$(STAMPS)/eco.inputs:       $(STAMPS)/route.done
$(STAMPS)/final.inputs:     $(STAMPS)/eco.done
$(STAMPS)/gds.inputs:       $(STAMPS)/final.done
$(STAMPS)/handoff.inputs:   $(STAMPS)/final.done $(STAMPS)/gds.done

$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ==============================================================
# Stages
# ==============================================================

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/sources.f
	SYNTH_SOURCES=$(SYNTH_DIR)/sources.f SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/tsa.v $(FLOW)/1_synth.v
	touch $@

# Layout stages, one script each
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log
	touch $@

$(STAMPS)/pdn.done: $(STAMPS)/pdn.inputs
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(FLOW)/pdn.log
	$(PYTHON) scripts/gen_power_sources.py $(FLOW)/pdn.def --pitch 40 > signoff/tsa_power.toml
	touch $@

$(STAMPS)/scan.done: $(STAMPS)/scan.inputs
	$(LAYOUT) flow/scan.tcl 2>&1 | tee $(FLOW)/scan.log
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW)/place.log
	touch $@

# Placed timing at the slow corner in every mode
$(STAMPS)/timing.done: $(STAMPS)/timing.inputs
	for mode in FUNC_HI FUNC_LO SHIFT; do \
	    STAGE=place MODE=$$mode MODE_SDC=constraints/tsa_$${mode,,}.sdc \
	    $(LAYOUT) flow/timing.tcl 2>&1 | tee $(FLOW)/place_$$mode.log || exit 1; \
	done
	touch $@

# Clock trees, the chains restitched by leaf, the scan clock
# branches balanced, and the repairs that follow them
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(FLOW)/cts.log
	$(LAYOUT) flow/scan_order.tcl 2>&1 | tee $(FLOW)/scan_order.log
	$(LAYOUT) flow/shift_balance.tcl 2>&1 | tee $(FLOW)/shift_balance.log
	$(LAYOUT) flow/cts_repair.tcl 2>&1 | tee $(FLOW)/cts_repair.log
	touch $@

# Global route with repair, then detailed route and filler
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	$(LAYOUT) flow/grt.tcl 2>&1 | tee $(FLOW)/grt.log
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(FLOW)/route.log
	touch $@

# Last violations mended on the routed database, each pass on the
# last one's database: setup at the slow corner, hold at the fast one
# in every mode, then hold at the slow one with setup guarded.
ECO_PASSES := FUNC_HI:slow:setup FUNC_LO:slow:setup SHIFT:fast:hold FUNC_LO:fast:hold \
              FUNC_HI:fast:hold SHIFT:slow:hold FUNC_LO:slow:hold FUNC_HI:slow:hold

# The repairs of every stage leave delay cells on paths with far more
# hold than they need. Each is measured in every mode at both corners,
# those that all six sessions can spare go, and the hold passes run
# again for the paths that lost cells of two chains. The trim keeps
# 2 ps over the passes' own margin, so that few paths need them.
TRIM_SESSIONS    := FUNC_HI:fast FUNC_HI:slow FUNC_LO:fast FUNC_LO:slow SHIFT:fast SHIFT:slow
TRIM_MARGIN      := 8.0
ECO_FINAL_PASSES := SHIFT:fast:hold FUNC_LO:fast:hold FUNC_HI:fast:hold \
                    SHIFT:slow:hold FUNC_LO:slow:hold FUNC_HI:slow:hold

# On route_16 the final extraction read three scan paths 2.6 ps below
# the passes' own 7.6 ps at the fast corner, under the 5 ps timing
# margin. The last passes therefore keep 9 ps.
ECO_FINAL_HOLD_MARGIN := 9.0

define eco_passes
	for pass in $(2); do \
	    IFS=: read -r mode corner kind <<< "$$pass"; \
	    log=$(FLOW)/eco$(1)_$${mode}_$${corner}_$$kind; \
	    MODE=$$mode CORNER=$$corner KIND=$$kind MODE_SDC=constraints/tsa_$${mode,,}.sdc \
	    ECO_IN=$(FLOW)/eco_pass.odb ECO_OUT=$(FLOW)/eco_next.odb $(if $(3),HOLD_MARGIN=$(3)) \
	    $(LAYOUT) flow/eco.tcl > $$log.log 2>&1 || exit 1; \
	    mv $(FLOW)/eco_next.odb $(FLOW)/eco_pass.odb; \
	    mv $(FLOW)/eco_next.def $(FLOW)/eco.def; \
	    mv $(FLOW)/eco_$${mode}_$${corner}_$$kind.rpt $$log.rpt 2>/dev/null || true; \
	    echo "$$pass: $$(paste -sd' ' $$log.rpt)"; \
	done
endef

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	cp $(FLOW)/route.odb $(FLOW)/eco_pass.odb
	$(call eco_passes,,$(ECO_PASSES))
	status=0; \
	for session in $(TRIM_SESSIONS); do \
	    IFS=: read -r mode corner <<< "$$session"; \
	    STEP=measure MODE=$$mode CORNER=$$corner MODE_SDC=constraints/tsa_$${mode,,}.sdc THREADS=2 \
	    TRIM_IN=$(FLOW)/eco_pass.odb TRIM_OUT=$(FLOW)/hold_trim_$${mode}_$$corner.txt \
	    $(LAYOUT) flow/hold_trim.tcl > $(FLOW)/hold_trim_$${mode}_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/hold_trim.py $(foreach session,$(TRIM_SESSIONS),$(FLOW)/hold_trim_$(subst :,_,$(session)).txt) \
	    --margin $(TRIM_MARGIN) --out $(FLOW)/hold_trim_cells.txt | tee $(FLOW)/hold_trim.rpt
	STEP=remove TRIM_IN=$(FLOW)/eco_pass.odb TRIM_LIST=$(FLOW)/hold_trim_cells.txt \
	    TRIM_RESULT=$(FLOW)/eco_trimmed.odb $(LAYOUT) flow/hold_trim.tcl > $(FLOW)/hold_trim.log 2>&1
	mv $(FLOW)/eco_trimmed.odb $(FLOW)/eco_pass.odb
	$(call eco_passes,_final,$(ECO_FINAL_PASSES),$(ECO_FINAL_HOLD_MARGIN))
	mv $(FLOW)/eco_pass.odb $(FLOW)/eco.odb
	touch $@

# Final database, DEF, netlists and parasitics
$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(FLOW)/final.log
	EXTRACT_DEF=$(FLOW)/6_final.def EXTRACT_SPEF=$(FLOW)/6_final.spef \
	    $(EXTRACT) flow/extract.tcl 2>&1 | tee $(FLOW)/extract.log
	touch $@

# The cells' layouts merged under the routed DEF. The kit's SRAM
# macros have no layout and stay their LEF views.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(FLOW)/6_final.def --top tsa \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        lef/asap7sc7p5t_28_SL_1x_220121a.lef lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(foreach macro,fakeram_256x64 fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,lef/$(macro).lef), \
	        --lef $(PLATFORM_DIR)/$(lef)) \
	    $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    $(foreach macro,fakeram_256x64 fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,--black-box $(macro)) \
	    -o $(FLOW)/6_final.gds 2>&1 | tee $(FLOW)/gds.log
	touch $@

# Hand-off views of the routed block: the abstract, then for each
# mode a stand-alone copy of its constraints, written in OpenSTA,
# and a timing model at each corner, each in a session of its own
HANDOFF        := $(FLOW)/handoff
HANDOFF_CHECKS := $(FLOW)/handoff_checks
TIMER          := sta -no_init -exit
$(STAMPS)/handoff.done: $(STAMPS)/handoff.inputs
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECKS)
	VIEW=lef $(LAYOUT) flow/handoff.tcl > $(FLOW)/handoff_lef.log 2>&1
	for corner in slow fast; do \
	    status=0; \
	    for mode in FUNC_HI FUNC_LO SHIFT; do \
	        MODE=$$mode CORNER=$$corner MODE_SDC=constraints/tsa_$${mode,,}.sdc THREADS=1 \
	        $(TIMER) flow/handoff_sdc.tcl > $(FLOW)/handoff_$${mode}_$${corner}_sdc.log 2>&1 & \
	    done; \
	    for job in $$(jobs -p); do wait $$job || status=1; done; \
	    [ $$status = 0 ] || exit 1; \
	done
	for mode in FUNC_HI FUNC_LO SHIFT; do \
	    for corner in slow fast; do \
	        VIEW=lib MODE=$$mode CORNER=$$corner MODE_SDC=constraints/tsa_$${mode,,}.sdc \
	        $(LAYOUT) flow/handoff.tcl > $(FLOW)/handoff_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	cp $(FLOW)/6_final.gds $(HANDOFF)/tsa.gds
	cp $(FLOW)/6_final.v $(HANDOFF)/tsa.v
	cp $(FLOW)/6_final.spef $(HANDOFF)/tsa.spef
	touch $@

# Each view read back: the abstract against the routed DEF, the
# constraints in a fresh timer against the mode's own, and the models
# against the routed timing
.PHONY: handoff-check
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(PYTHON) scripts/check_handoff_lef.py --lef $(HANDOFF)/tsa.lef --def $(FLOW)/6_final.def \
	    --report $(HANDOFF_CHECKS)/check_handoff_lef.rpt || status=1; \
	$(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --constraints constraints \
	    --corners slow fast --out $(HANDOFF_CHECKS)/sdc --jobs 3 || status=1; \
	$(PYTHON) scripts/check_handoff_lib.py --handoff $(HANDOFF) --lef $(HANDOFF)/tsa.lef \
	    --out $(HANDOFF_CHECKS)/lib --jobs 3 || status=1; \
	exit $$status

# The constraints check must fail on a hand-off copy of FUNC_HI
# without the DMA output delays
.PHONY: handoff-sdc-case
handoff-sdc-case: handoff
	$(PYTHON) tests/cases/handoff_sdc_dropped_gen.py $(HANDOFF)/tsa_func_hi_slow.sdc \
	    > $(HANDOFF_CHECKS)/handoff_sdc_dropped.sdc
	if $(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --constraints constraints \
	    --modes FUNC_HI --sdc FUNC_HI_slow=$(HANDOFF_CHECKS)/handoff_sdc_dropped.sdc \
	    --out $(HANDOFF_CHECKS)/sdc_case > $(HANDOFF_CHECKS)/sdc_case.log 2>&1; then \
	    echo "check_handoff_sdc passed a copy without the DMA output delays"; exit 1; \
	fi
	grep -q '^FAIL FUNC_HI slow: handoff: unconstrained endpoint dma_out_data' $(HANDOFF_CHECKS)/sdc_case.log

# It must also fail on a SHIFT copy that holds scan_en at the port,
# which leaves the registers behind clock gates untimed in OpenSTA
.PHONY: handoff-shift-case
handoff-shift-case: handoff
	$(PYTHON) tests/cases/handoff_shift_port_case_gen.py $(HANDOFF)/tsa_shift_slow.sdc \
	    > $(HANDOFF_CHECKS)/handoff_shift_port_case.sdc
	if $(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --constraints constraints \
	    --modes SHIFT --sdc SHIFT_slow=$(HANDOFF_CHECKS)/handoff_shift_port_case.sdc \
	    --out $(HANDOFF_CHECKS)/shift_case > $(HANDOFF_CHECKS)/shift_case.log 2>&1; then \
	    echo "check_handoff_sdc passed a SHIFT copy with scan_en held at the port"; exit 1; \
	fi
	grep -q '^FAIL SHIFT slow: handoff: [0-9]* SI pins timed for [0-9]* scan flops' $(HANDOFF_CHECKS)/shift_case.log

# Standard cells of the synthesized and the final netlist by kind
.PHONY: cell-kinds
cell-kinds: final
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/cell_kinds.py synthesized=$(SYNTH_DIR)/tsa.v final=$(FLOW)/6_final.v \
	    > $(CHECKS)/cell_kinds.rpt
	cat $(CHECKS)/cell_kinds.rpt

# Every launch and capture clock pair of the flow SDC and of each
# mode, with its relation, on the routed netlist
.PHONY: clock-pairs clock-pairs-case
clock-pairs: final
	$(PYTHON) scripts/check_clock_pairs.py --netlist $(FLOW)/6_final.v --constraints constraints \
	    --out $(CHECKS)/clock_pairs

# The check must fail on FUNC_LO without its clk_core to clk_hi bound
clock-pairs-case: final
	@mkdir -p $(CHECKS)/clock_pairs_case
	$(PYTHON) tests/cases/clock_pairs_dropped_gen.py constraints/tsa_func_lo.sdc \
	    > $(CHECKS)/clock_pairs_case/tsa_func_lo_dropped.sdc
	if $(PYTHON) scripts/check_clock_pairs.py --netlist $(FLOW)/6_final.v --constraints constraints \
	    --names FUNC_LO --sdc FUNC_LO=$(CHECKS)/clock_pairs_case/tsa_func_lo_dropped.sdc \
	    --out $(CHECKS)/clock_pairs_case > $(CHECKS)/clock_pairs_case.log 2>&1; then \
	    echo "check_clock_pairs passed FUNC_LO without its clk_core to clk_hi bound"; exit 1; fi
	grep -q '^FAIL FUNC_LO: clk_core -> clk_hi joins asynchronous clocks' $(CHECKS)/clock_pairs_case.log

# Every mode at both corners from the tree on, six sessions side
# by side with two threads each. The slow corner's summary in
# FUNC_HI holds the stage's figures for runs/.
define tree_timing
	status=0; \
	for mode in FUNC_HI FUNC_LO SHIFT; do \
	    for corner in slow fast; do \
	        STAGE=$(1) MODE=$$mode CORNER=$$corner THREADS=2 MODE_SDC=constraints/tsa_$${mode,,}.sdc \
	        $(LAYOUT) flow/timing.tcl > $(FLOW)/$(1)_$${mode}_$$corner.log 2>&1 & \
	    done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -H . $(FLOW)/$(1)_*_summary.rpt; \
	exit $$status
endef

.PHONY: timing-cts timing-grt timing-final
timing-cts: cts
	$(call tree_timing,cts)
timing-grt: grt
	$(call tree_timing,grt)
timing-final: final
	$(call tree_timing,6_final)

# The routed design, timed with a MAC client that needs 200 ps of
# hold, must miss its outputs' hold against the mac_clk pin
.PHONY: mac-pin-case
mac-pin-case: final
	@mkdir -p $(CHECKS)/mac_pin_case
	if STAGE=6_final MODE=FUNC_HI CORNER=fast THREADS=2 MODE_SDC=constraints/tsa_func_hi.sdc \
	    MAC_CLIENT_HOLD_PS=200 REPORT_DIR=$(abspath $(CHECKS))/mac_pin_case \
	    $(LAYOUT) flow/timing.tcl > $(CHECKS)/mac_pin_case/timing.log 2>&1; then \
	    echo "timing passed a MAC client with 200 ps of hold"; exit 1; fi
	grep -q 'clock budget missed in FUNC_HI: .*MAC output_hold -[0-9.]* ps against the mac_clk pin' \
	    $(CHECKS)/mac_pin_case/timing.log

# Static drop of the grid on the tree stage, fed under the bumps
.PHONY: ir-estimate
ir-estimate: cts
	$(PYTHON) scripts/gen_power_sources.py $(FLOW)/pdn.def --pitch 40 --csv-dir $(FLOW) > $(FLOW)/ir_sources.toml
	cmp $(FLOW)/ir_sources.toml signoff/tsa_power.toml
	STAGE=cts $(LAYOUT) flow/ir_estimate.tcl > $(FLOW)/ir_cts.log 2>&1
	cat $(FLOW)/ir_cts.rpt

# Trial clock tree, judged in both functional modes
$(STAMPS)/cts_trial.done: $(STAMPS)/cts_trial.inputs
	$(LAYOUT) flow/cts_trial.tcl 2>&1 | tee $(FLOW)/cts_trial.log
	status=0; \
	for mode in FUNC_HI FUNC_LO; do \
	    STAGE=cts_trial MODE=$$mode MODE_SDC=constraints/tsa_$${mode,,}.sdc \
	    $(LAYOUT) flow/timing.tcl 2>&1 | tee $(FLOW)/cts_trial_$$mode.log || status=1; \
	done; \
	exit $$status
	touch $@

# ==============================================================
# Targets
# ==============================================================

.PHONY: synth floorplan pdn scan place timing cts grt route eco final gds handoff cts-trial flow equivalence early \
        check-floorplan check-floorplan-case check-final clean-flow

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
pdn:       $(STAMPS)/pdn.done
scan:      $(STAMPS)/scan.done
place:     $(STAMPS)/place.done
timing:    $(STAMPS)/timing.done
cts-trial: $(STAMPS)/cts_trial.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done
gds:       $(STAMPS)/gds.done
handoff:   $(STAMPS)/handoff.done

# Through global placement, with the placed timing of both modes
flow: place timing

# The placed netlist against the RTL
equivalence: place
	$(run_equivalence)

# Constraints and taps of the placed design against the limits
early: place
	signoff run signoff/tsa.toml --early $(FLOW)/place.def -j $(THREADS)

# Floorplan and scan targets on the placed design, and the check
# seen to fail on a pin moved to the wrong edge
check-floorplan: place check-floorplan-case
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/place.def --settings $(SETTINGS) \
	    --chains $(FLOW)/scan_chains.txt --floorplan $(FLOW)/floorplan.def

check-floorplan-case:
	$(PYTHON) tests/cases/floorplan_pin_moved_gen.py > $(FLOW)/floorplan_pin_moved.def
	cmp tests/cases/floorplan_pin_moved.def $(FLOW)/floorplan_pin_moved.def
	if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_pin_moved.def \
	    --settings $(SETTINGS) --only pins > $(FLOW)/floorplan_pin_moved.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	fi
	grep -q 'dma_in_valid' $(FLOW)/floorplan_pin_moved.log
	for case in outline slvt; do \
	    $(PYTHON) tests/cases/floorplan_bad_gen.py $$case > $(FLOW)/floorplan_$$case.def; \
	    cmp tests/cases/floorplan_$$case.def $(FLOW)/floorplan_$$case.def || exit 1; \
	    if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_$$case.def \
	        --settings $(SETTINGS) --only $$case > $(FLOW)/floorplan_$$case.log 2>&1; then \
	        echo "check_floorplan passed the $$case case"; exit 1; \
	    fi; \
	    grep -q '^FAIL' $(FLOW)/floorplan_$$case.log || exit 1; \
	done

# The same targets on the routed design, and the SLVT share there
check-final: final
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/6_final.def --settings $(SETTINGS) \
	    --chains $(FLOW)/scan_chains.txt --floorplan $(FLOW)/floorplan.def

clean-flow:
	rm -rf $(FLOW)

# ==============================================================
# Simulation, protocol models and CI
# ==============================================================

.PHONY: sim model ci

# Every testbench run, with the known misses listed apart
sim:
	scripts/sim.sh

# Murphi models of the link protocol and the QP pipeline, outside CI
model:
	sh proto/run_models.sh

# What every landing must pass
ci:
	scripts/ci.sh

# Layout picture of the routed design, for the README. The macros'
# sizes come from the kit's LEF views.
.PHONY: picture
picture: final
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FLOW)/6_final.def doc/images/tsa_layout.png \
	    $(foreach macro,fakeram_256x64 fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64, \
	        --lef $(PLATFORM_DIR)/lef/$(macro).lef)

# ==============================================================
# Project checks
# ==============================================================

# The netlist defaults to the placed one, and the routed netlist
# has the same chains. The kit's cell models are read where they
# lie.
CHECKS        := $(BUILD)/checks
CHECK_NETLIST ?= $(FLOW)/place.v
SCAN_CHAINS   ?= $(FLOW)/scan_chains.txt
CELL_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift scan-shift-case reset-xcheck reset-xcheck-case mux-switch mux-switch-case \
        sync-check sync-check-case reset-steering reset-steering-case index-check index-check-case \
        clock-switch-report clock-switch-report-case switch-traffic switch-traffic-case

# Every chain shifted end to end on the netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	    --cell-models $(CELL_MODELS) --out $(CHECKS)/scan_shift

# Two scan inputs swapped between chains 2 and 9 must fail both
scan-shift-case:
	@mkdir -p $(CHECKS)/scan_shift_case
	$(PYTHON) tests/cases/scan_swapped_inputs.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	    > $(CHECKS)/scan_shift_case/swapped.v
	if $(PYTHON) scripts/scan_shift.py $(CHECKS)/scan_shift_case/swapped.v --chains $(SCAN_CHAINS) \
	    --cell-models $(CELL_MODELS) --out $(CHECKS)/scan_shift_case > $(CHECKS)/scan_shift_case.log 2>&1; then \
	    echo "scan_shift passed a netlist with two scan inputs swapped"; exit 1; \
	fi
	grep -q '^chain 2: [0-9]* wrong' $(CHECKS)/scan_shift_case/scan_shift.rpt
	grep -q '^chain 9: [0-9]* wrong' $(CHECKS)/scan_shift_case/scan_shift.rpt
	test "$$(grep -cE '^ +[0-9]+ +[0-9]+ .* FAIL$$' $(CHECKS)/scan_shift_case/scan_shift.rpt)" = 2

# No control output unknown after reset, on the RTL and the netlist
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --designs rtl netlist --netlist $(CHECK_NETLIST) \
	    --cell-models $(CELL_MODELS) --out $(CHECKS)/reset_xcheck

# With rst_emu_n never asserted the link outputs stay unknown
reset-xcheck-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/reset_xcheck.py --designs rtl --skip-reset rst_emu_n \
	    --out $(CHECKS)/reset_xcheck_case > $(CHECKS)/reset_xcheck_case.log 2>&1; then \
	    echo "reset_xcheck passed with rst_emu_n never asserted"; exit 1; \
	fi
	grep -q '^  emu_rx_credit unknown' $(CHECKS)/reset_xcheck_case/reset_xcheck.rpt
	grep -q '^  emu_tx_valid unknown' $(CHECKS)/reset_xcheck_case/reset_xcheck.rpt

# Both switch directions under traffic, on the RTL and the netlist
mux-switch:
	$(PYTHON) scripts/mux_switch.py --designs rtl netlist --netlist $(CHECK_NETLIST) \
	    --cell-models $(CELL_MODELS) --out $(CHECKS)/mux_switch

# A 200 ps pulse and a late switch into the monitor must fail, and
# the clean switch of the same case must pass
mux-switch-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/mux_switch.py --case tests/cases/mux_switch_late_glitch.txt \
	    --out $(CHECKS)/mux_switch_case > $(CHECKS)/mux_switch_case.log 2>&1; then \
	    echo "mux_switch passed a 200 ps pulse and a late switch"; exit 1; \
	fi
	grep -q 'clk_hi -> clk_lo: high pulse of 200 ps' $(CHECKS)/mux_switch_case/clock_switch.rpt
	grep -q 'clk_hi -> clk_lo: switch of' $(CHECKS)/mux_switch_case/clock_switch.rpt
	grep -q '^Case .*clk_lo -> clk_hi .*PASS$$' $(CHECKS)/mux_switch_case/clock_switch.rpt

# The three synchronizer wrappers against their checkers, at
# random clock phases
SYNC_SEEDS ?= 1 2 3 4 5 6 7 8

sync-check:
	$(PYTHON) scripts/sync_check.py --seeds $(SYNC_SEEDS) --out $(CHECKS)/sync_check

# tsa_sync with its second stage on the falling edge and
# tsa_reset_sync with one stage must each fail
sync-check-case:
	@mkdir -p $(CHECKS)/sync_check_case
	$(PYTHON) tests/cases/sync_mutants_gen.py falling-stage2 rtl/cells/tsa_sync.sv \
	    > $(CHECKS)/sync_check_case/tsa_sync.sv
	$(PYTHON) tests/cases/sync_mutants_gen.py one-stage rtl/cells/tsa_reset_sync.sv \
	    > $(CHECKS)/sync_check_case/tsa_reset_sync.sv
	if $(PYTHON) scripts/sync_check.py --seeds 1 2 --data-sync $(CHECKS)/sync_check_case/tsa_sync.sv \
	    --out $(CHECKS)/sync_check_case/data > $(CHECKS)/sync_check_case/data.log 2>&1; then \
	    echo "sync_check passed tsa_sync with its second stage on the falling edge"; exit 1; \
	fi
	grep -q 'first error of sync_unit_tb.u_data_check: output .* is not the input of 2 rising edges before' \
	    $(CHECKS)/sync_check_case/data/sync_check.rpt
	test "$$(grep -c '^Seed [0-9]*: FAIL$$' $(CHECKS)/sync_check_case/data/sync_check.rpt)" = 2
	if $(PYTHON) scripts/sync_check.py --seeds 1 2 --reset-sync $(CHECKS)/sync_check_case/tsa_reset_sync.sv \
	    --out $(CHECKS)/sync_check_case/reset > $(CHECKS)/sync_check_case/reset.log 2>&1; then \
	    echo "sync_check passed tsa_reset_sync with one stage"; exit 1; \
	fi
	grep -q 'first error of sync_unit_tb.u_reset_check: reset is 0 after 1 rising edges since release' \
	    $(CHECKS)/sync_check_case/reset/sync_check.rpt
	test "$$(grep -c '^Seed [0-9]*: FAIL$$' $(CHECKS)/sync_check_case/reset/sync_check.rpt)" = 2

# Registers that an asynchronously asserted reset steers without
# clearing them, on the RTL
reset-steering:
	$(PYTHON) scripts/reset_steering.py --out $(CHECKS)/reset_steering

# The transmit writer gated by link_reset_core, and the request
# handshake reset by core_reset, must each fail
reset-steering-case:
	@mkdir -p $(CHECKS)/reset_steering_case
	$(PYTHON) tests/cases/reset_steering_gen.py write-open rtl/tsa_emu_bridge.sv \
	    > $(CHECKS)/reset_steering_case/tsa_emu_bridge.sv
	$(PYTHON) tests/cases/reset_steering_gen.py handshake rtl/tsa_regs_core.sv \
	    > $(CHECKS)/reset_steering_case/tsa_regs_core.sv
	if $(PYTHON) scripts/reset_steering.py --source rtl/tsa_emu_bridge.sv=$(CHECKS)/reset_steering_case/tsa_emu_bridge.sv \
	    --out $(CHECKS)/reset_steering_case/bridge > $(CHECKS)/reset_steering_case/bridge.log 2>&1; then \
	    echo "reset_steering passed the transmit writer gated by link_reset_core"; exit 1; \
	fi
	grep -q '^HIT u_emu_bridge.tx_write_pointer\[7:0\] (clk_core, register) steered by link_reset_core ' \
	    $(CHECKS)/reset_steering_case/bridge/reset_steering.rpt
	grep -q '^HIT u_emu_bridge.hold_valid (clk_core, register) steered by link_reset_core ' \
	    $(CHECKS)/reset_steering_case/bridge/reset_steering.rpt
	grep -q '^RESET STEERING FAIL$$' $(CHECKS)/reset_steering_case/bridge/reset_steering.rpt
	if $(PYTHON) scripts/reset_steering.py --source rtl/tsa_regs_core.sv=$(CHECKS)/reset_steering_case/tsa_regs_core.sv \
	    --out $(CHECKS)/reset_steering_case/handshake > $(CHECKS)/reset_steering_case/handshake.log 2>&1; then \
	    echo "reset_steering passed the handshake reset by core_reset"; exit 1; \
	fi
	grep -q '^HIT u_regs.u_core.state\[1:0\] (clk_core, register) steered by core_reset ' \
	    $(CHECKS)/reset_steering_case/handshake/reset_steering.rpt
	grep -q '^HIT u_regs.u_core.acknowledge (clk_core, register) steered by core_reset ' \
	    $(CHECKS)/reset_steering_case/handshake/reset_steering.rpt
	grep -q '^RESET STEERING FAIL$$' $(CHECKS)/reset_steering_case/handshake/reset_steering.rpt

# The main bench with the index checks of type_image and spill_crc
# bound into the design, on runs with three-beat responses and ICRC
# spills
INDEX_RUNS ?= workload ordering tx_windows

index-check:
	$(PYTHON) scripts/index_check.py --runs $(INDEX_RUNS) --out $(CHECKS)/index_check

# tsa_resp_gen with beat_final 3 and tsa_tx_sched with spill_shift
# one larger must each fail in every run, in their own check alone
index-check-case:
	@mkdir -p $(CHECKS)/index_check_case
	$(PYTHON) tests/cases/index_mutants_gen.py beat-final-3 rtl/tsa_resp_gen.sv \
	    > $(CHECKS)/index_check_case/tsa_resp_gen.sv
	$(PYTHON) tests/cases/index_mutants_gen.py spill-shift-up rtl/tsa_tx_sched.sv \
	    > $(CHECKS)/index_check_case/tsa_tx_sched.sv
	if $(PYTHON) scripts/index_check.py --runs $(INDEX_RUNS) --resp-gen $(CHECKS)/index_check_case/tsa_resp_gen.sv \
	    --out $(CHECKS)/index_check_case/beat > $(CHECKS)/index_check_case/beat.log 2>&1; then \
	    echo "index_check passed tsa_resp_gen with beat_final 3"; exit 1; \
	fi
	grep -q 'first error of u_beat_index_check: type_image read at beat_index 3, past its last entry 2' \
	    $(CHECKS)/index_check_case/beat/index_check.rpt
	! grep -q 'first error of u_spill_index_check' $(CHECKS)/index_check_case/beat/index_check.rpt
	test "$$(grep -c '^Run [a-z_]*: FAIL$$' $(CHECKS)/index_check_case/beat/index_check.rpt)" = $(words $(INDEX_RUNS))
	if $(PYTHON) scripts/index_check.py --runs $(INDEX_RUNS) --tx-sched $(CHECKS)/index_check_case/tsa_tx_sched.sv \
	    --out $(CHECKS)/index_check_case/spill > $(CHECKS)/index_check_case/spill.log 2>&1; then \
	    echo "index_check passed tsa_tx_sched with spill_shift one larger"; exit 1; \
	fi
	grep -q 'first error of u_spill_index_check: spill_crc read up to bit 39, past its last bit 31' \
	    $(CHECKS)/index_check_case/spill/index_check.rpt
	! grep -q 'first error of u_beat_index_check' $(CHECKS)/index_check_case/spill/index_check.rpt
	test "$$(grep -c '^Run [a-z_]*: FAIL$$' $(CHECKS)/index_check_case/spill/index_check.rpt)" = $(words $(INDEX_RUNS))

# Pulse widths at the clk_core root and mac_clk and the gating
# checks at the mux enables, in both functional modes at both
# corners of the routed design, and the switch simulated with the
# routed delays
clock-switch-report:
	TIMER="$(LAYOUT)" $(PYTHON) scripts/clock_switch_timing.py --flow $(FLOW) --simulate \
	    --cell-models $(CELL_MODELS) --out $(CHECKS)/clock_switch

# The clock_switch run of the testbench on the routed netlist with
# the delays that clock-switch-report wrote at both corners, so
# that report must have run first
SWITCH_CORNERS ?= slow fast

switch-traffic:
	$(PYTHON) scripts/switch_traffic.py --netlist $(CHECK_NETLIST) --sdf-dir $(CHECKS)/clock_switch \
	    --corners $(SWITCH_CORNERS) --cell-models $(CELL_MODELS) --out $(CHECKS)/switch_traffic

# The slow delays with dma_out_valid, and again with mac_tx_tvalid,
# 700 ps late at the port must each fail the same run
switch-traffic-case:
	@mkdir -p $(CHECKS)/switch_traffic_case/feedthrough/timed_slow $(CHECKS)/switch_traffic_case/transmit/timed_slow
	$(PYTHON) tests/cases/switch_traffic_late_gen.py $(CHECKS)/clock_switch/timed_slow/tsa_slow.sdf \
	    --port dma_out_valid -o $(CHECKS)/switch_traffic_case/feedthrough/timed_slow/tsa_slow.sdf
	$(PYTHON) tests/cases/switch_traffic_late_gen.py $(CHECKS)/clock_switch/timed_slow/tsa_slow.sdf \
	    --port mac_tx_tvalid -o $(CHECKS)/switch_traffic_case/transmit/timed_slow/tsa_slow.sdf
	for port in feedthrough transmit; do \
	    if $(PYTHON) scripts/switch_traffic.py --netlist $(CHECK_NETLIST) \
	        --sdf-dir $(CHECKS)/switch_traffic_case/$$port --corners slow --error-limit 10 --cell-models $(CELL_MODELS) \
	        --out $(CHECKS)/switch_traffic_case/$$port/run > $(CHECKS)/switch_traffic_case/$$port.log 2>&1; then \
	        echo "switch_traffic passed a late $$port valid"; exit 1; \
	    fi; \
	done
	grep -q '^  ERROR .*dma_out_valid [01] in cycle [0-9]*, expected [01]' \
	    $(CHECKS)/switch_traffic_case/feedthrough/run/switch_traffic.rpt
	grep -q '^  ERROR .*mac_tx_tvalid fell while a beat was held' \
	    $(CHECKS)/switch_traffic_case/transmit/run/switch_traffic.rpt
	grep -q '^  ERROR .*transmitted frame of [0-9]* bytes is not RoCEv2' \
	    $(CHECKS)/switch_traffic_case/transmit/run/switch_traffic.rpt

# The report's slow delays with a 130 ps fall at the mux must fail
# the timed simulation, so clock-switch-report must have run first.
# Timer results with a section cut off, dropped or unreadable must
# fail where the clean one passes, and the design held to 600 ps
# must fail on the clk_hi pulses and pass every gating check.
clock-switch-report-case:
	@mkdir -p $(CHECKS)/clock_switch_slow_fall
	$(PYTHON) tests/cases/clock_switch_slow_fall.py $(CHECKS)/clock_switch/timed_slow/tsa_slow.sdf \
	    -o $(CHECKS)/clock_switch_slow_fall/tsa_slow_fall.sdf
	if $(PYTHON) scripts/clock_switch_timing.py --flow $(FLOW) --sdf $(CHECKS)/clock_switch_slow_fall/tsa_slow_fall.sdf \
	    --delays max --cell-models $(CELL_MODELS) --out $(CHECKS)/clock_switch_slow_fall \
	    > $(CHECKS)/clock_switch_slow_fall.log 2>&1; then \
	    echo "clock_switch_timing passed a 130 ps fall at the mux"; exit 1; \
	fi
	grep -q '^Simulation given max root: FAIL' $(CHECKS)/clock_switch_slow_fall/clock_switch_timing.rpt
	grep -q '^Simulation given max mac_clk: FAIL' $(CHECKS)/clock_switch_slow_fall/clock_switch_timing.rpt
	grep -q '^  between switches: low pulse of [0-9]* ps' $(CHECKS)/clock_switch_slow_fall/clock_switch_timing.rpt
	if $(PYTHON) scripts/clock_switch_timing.py --flow $(FLOW) --results tests/cases/clock_switch_missing \
	    --out $(CHECKS)/clock_switch_missing > $(CHECKS)/clock_switch_missing.log 2>&1; then \
	    echo "clock_switch_timing passed timer results with missing sections"; exit 1; \
	fi
	grep -q '^FUNC_HI slow: PASS' $(CHECKS)/clock_switch_missing/clock_switch_timing.rpt
	grep -q '^  no gating A2 setup in the results' $(CHECKS)/clock_switch_missing/clock_switch_timing.rpt
	grep -q '^  unparsed line: pulse mac_clk low' $(CHECKS)/clock_switch_missing/clock_switch_timing.rpt
	grep -q '^  no gating B2 hold in the results' $(CHECKS)/clock_switch_missing/clock_switch_timing.rpt
	if TIMER="$(LAYOUT)" $(PYTHON) scripts/clock_switch_timing.py --flow $(FLOW) --limit-ps 600 \
	    --out $(CHECKS)/clock_switch_case > $(CHECKS)/clock_switch_case.log 2>&1; then \
	    echo "clock_switch_timing passed a 600 ps limit"; exit 1; \
	fi
	grep -q '^FUNC_HI slow: FAIL' $(CHECKS)/clock_switch_case/clock_switch_timing.rpt
	grep -q '^  root high pulse of' $(CHECKS)/clock_switch_case/clock_switch_timing.rpt
	grep -q '^  mac_clk low pulse of' $(CHECKS)/clock_switch_case/clock_switch_timing.rpt
	! grep -q 'gating .* fails' $(CHECKS)/clock_switch_case/clock_switch_timing.rpt


# Power of sign-off's last run by group of cells, so sign-off must
# have run first
.PHONY: power-groups power-groups-case
power-groups:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/power_groups.py --signoff $(SIGNOFF_OUT) --limits signoff/tsa.limits.toml \
	    > $(CHECKS)/power_groups.rpt
	cat $(CHECKS)/power_groups.rpt

# A flip-flop's row doubled must fail the sum against power_mw
power-groups-case:
	@mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/power_groups_bad_gen.py $(SIGNOFF_OUT) $(CHECKS)/power_groups_case
	if $(PYTHON) scripts/power_groups.py --signoff $(CHECKS)/power_groups_case --limits signoff/tsa.limits.toml \
	    > $(CHECKS)/power_groups_case.log 2>&1; then \
	    echo "power_groups passed a changed flip-flop row"; exit 1; \
	fi
	grep -q '^groups add up to [0-9.]* mW, sign-off.s power_mw is' $(CHECKS)/power_groups_case.log

# ==============================================================
# Sign-off
# ==============================================================

# Every result from a clean checkout to GDS and the hand-off views,
# the sign-off command in all three modes, and the project's own
# checks on the routed design. Each step runs whatever the others
# give, and the summary lists the failures. Outside CI.
SIGNOFF_OUT    ?= $(BUILD)/signoff/tsa
SIGNOFF_JOBS   ?= 4
SIGNOFF_CHECKS := timing-final check-final check-floorplan-case scan-shift scan-shift-case \
                  reset-xcheck reset-xcheck-case mux-switch mux-switch-case sync-check sync-check-case \
                  reset-steering reset-steering-case index-check index-check-case \
                  clock-switch-report clock-switch-report-case switch-traffic switch-traffic-case \
                  handoff-check handoff-sdc-case \
                  handoff-shift-case clock-pairs clock-pairs-case cell-kinds mac-pin-case

.PHONY: signoff
signoff: gds handoff
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(FLOW)/6_final.v \
	        > $(FLOW)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	    echo "$$check: $$(if echo "$$failed" | grep -qw $$check; then echo FAIL; else echo pass; fi)"; \
	done; \
	signoff run signoff/tsa.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    > $(FLOW)/signoff_run.log 2>&1 || failed="$$failed signoff"; \
	tail -n 1 $(FLOW)/signoff_run.log; \
	for check in power-groups power-groups-case; do \
	    $(MAKE) --no-print-directory $$check > $(FLOW)/signoff_$$check.log 2>&1 || failed="$$failed $$check"; \
	    echo "$$check: $$(if echo "$$failed" | grep -qw $$check; then echo FAIL; else echo pass; fi)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
