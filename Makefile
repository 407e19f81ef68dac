DESIGN := quarto_ace
LANES ?= 6

# configurations, from one RTL, testbench and flow: CONFIG sets the core period, the outline, the
# capture RAM word, the sign-off configuration and the build folder. 1100 (1.1 GHz) keeps the
# block's name, 1250 is the 1.25 GHz grade on the same outline, compact the 1.1 GHz grade on the
# compact outline, and ram128 the 1.1 GHz grade with the capture memory in two 256x128 SRAMs.
# GRADE is the older name of the same variable.
CONFIG ?= $(or $(GRADE),1100)
CONFIGS := 1100 1250 compact ram128
CAPTURE_WORD := 64
ifeq ($(CONFIG),1100)
NAME := quarto_ace
CORE_PERIOD_PS := 909
FLOORPLAN := row
else ifeq ($(CONFIG),1250)
NAME := quarto_ace_1250
CORE_PERIOD_PS := 800
FLOORPLAN := row
else ifeq ($(CONFIG),compact)
NAME := quarto_ace_compact
CORE_PERIOD_PS := 909
FLOORPLAN := compact
else ifeq ($(CONFIG),ram128)
NAME := quarto_ace_ram128
CORE_PERIOD_PS := 909
FLOORPLAN := row
CAPTURE_WORD := 128
else
$(error CONFIG is one of $(CONFIGS))
endif
# the capture RAM macro follows the word; the simulations take the word through a macro
CAPTURE_MACRO := fakeram_256x$(CAPTURE_WORD)
CAPTURE_DEFINE := +define+QUARTO_ACE_CAPTURE_WORD=$(CAPTURE_WORD)
export FLOORPLAN
export CORE_PERIOD_PS
export CAPTURE_WORD
export CAPTURE_MACRO
export CAPTURE_DEFINE

BUILD := $(shell mkdir -p build/$(NAME) && cd build/$(NAME) && pwd -P)
STAMPS := $(BUILD)/stamps
EQ_DIR := $(BUILD)/equivalence

RTL := $(sort $(wildcard rtl/*.v))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: signoff-config ci-config lockstep capture-cases check-cases-rtl mutant-draws proofs bench-cases
.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place cts global_route detail_route eco fill final gds \
        views signoff signoff-run signoff-quick clock-report equivalence early checks check-flow check-flow-case check-floorplan \
        check-floorplan-cases check-tracks trunk-timing xcheck xcheck-final scan-shift macro-clock slvt check-cases bench ci picture power-split excerpt clean

all: place equivalence

FORCE:

# content stamps
# a stamp is rewritten only when the hashes of its inputs change, so a stage reruns on new content, never on new dates
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(STAMPS)/synth.sha: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(SYNTH_SETTINGS) period=$(CORE_PERIOD_PS))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/synth
	$(synthesize)

synth: $(BUILD)/synth.v

# layout stages
STAGE_ENV = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=constraints/flow.sdc \
            SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc \
            PLATFORM_DIR=$(PLATFORM_DIR) HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS)

# stage, inputs, further outputs, threads (THREADS unless given), folder (BUILD unless given)
define layout_stage
$(or $(5),$(BUILD))/stamps/$(1).sha: $(2) flow/$(1).tcl flow/setup.tcl $(SDC_FILES) $(wildcard $(HOOK_DIR)/$(1).tcl) FORCE
	$$(call hash_inputs,threads=$(or $(4),$(THREADS)) period=$(CORE_PERIOD_PS))

$(or $(5),$(BUILD))/$(1).odb $(or $(5),$(BUILD))/$(1).def $(3) &: $(or $(5),$(BUILD))/stamps/$(1).sha
	@mkdir -p $(or $(5),$(BUILD))/logs
	@echo "$(1): flow/$(1).tcl, log in $(or $(5),$(BUILD))/logs/$(1).log"
	@$(STAGE_ENV) BUILD_DIR=$(or $(5),$(BUILD)) THREADS=$(or $(4),$(THREADS)) $(call pnr,$(or $(4),$(THREADS))) \
	    flow/$(1).tcl > $(or $(5),$(BUILD))/logs/$(1).log 2>&1 || { tail -20 $(or $(5),$(BUILD))/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v flow/pin_map.tcl))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place.odb,$(BUILD)/scan_stitch.v))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb,$(BUILD)/detail_place.v))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb,$(BUILD)/cts.v))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb,$(BUILD)/global_route.guide))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb $(BUILD)/global_route.guide,,$(ROUTE_THREADS)))
$(eval $(call layout_stage,eco,$(BUILD)/detail_route.odb flow/hold_paths.tcl,,$(ROUTE_THREADS)))
$(eval $(call layout_stage,fill,$(BUILD)/eco.odb))
$(eval $(call layout_stage,final,$(BUILD)/fill.odb,$(BUILD)/final.v $(BUILD)/final.spef))

floorplan: $(BUILD)/floorplan.odb
scan_swap: $(BUILD)/scan_swap.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
fill: $(BUILD)/fill.odb
final: $(BUILD)/final.odb

# GDS: the final DEF with the cell layouts; the SRAM macros have none and stay abstracts
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/$(CAPTURE_MACRO).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# GDS and hand-off views of a final database, one router session each
define handoff
$(1)/final.gds: $(1)/final.def scripts/merge_gds.py
	@echo "gds: scripts/merge_gds.py, log in $(1)/logs/gds.log"
	@klayout -zz -r scripts/merge_gds.py -rd design=$(1)/final.def -rd out=$$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty='fake.*' > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }

$(1)/views/quarto_ace.lef: $(1)/final.odb flow/views.tcl
	@mkdir -p $(1)/views
	$(STAGE_ENV) BUILD_DIR=$(1) VIEW=lef $(PNR) flow/views.tcl > $(1)/logs/view_lef.log 2>&1 || { tail -20 $(1)/logs/view_lef.log; exit 1; }

$(1)/views/quarto_ace_%.lib: $(1)/final.odb $(1)/final.spef flow/views.tcl $(wildcard $(HOOK_DIR)/views.tcl) constraints/func.sdc
	@mkdir -p $(1)/views
	$(STAGE_ENV) BUILD_DIR=$(1) VIEW=liberty VIEW_CORNER=$$* $(PNR) flow/views.tcl > $(1)/logs/view_$$*.log 2>&1 || { tail -20 $(1)/logs/view_$$*.log; exit 1; }

$(1)/views/quarto_ace_%.sdc: $(1)/final.odb $(1)/final.spef flow/views.tcl constraints/%.sdc
	@mkdir -p $(1)/views
	$(STAGE_ENV) BUILD_DIR=$(1) VIEW=sdc VIEW_MODE=$$* $(PNR) flow/views.tcl > $(1)/logs/view_$$*.log 2>&1 || { tail -20 $(1)/logs/view_$$*.log; exit 1; }
endef

$(eval $(call handoff,$(BUILD)))

gds: $(BUILD)/final.gds

VIEWS := $(BUILD)/views
VIEW_FILES := $(VIEWS)/quarto_ace.lef $(VIEWS)/quarto_ace_ss.lib $(VIEWS)/quarto_ace_ff.lib \
              $(VIEWS)/quarto_ace_func.sdc $(VIEWS)/quarto_ace_shift.sdc

views: $(VIEW_FILES) $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef
	@ls -l $^

# equivalence of the last netlist against the RTL
EQ_NETLIST ?= $(BUILD)/detail_place.v

$(STAMPS)/equivalence.sha: $(EQ_NETLIST) $(RTL) $(BUILD)/synth.v tools/tools.mk tools/drop_port.py FORCE
	$(call hash_inputs,$(EQ_NETLIST))

$(BUILD)/equivalence.pass: $(STAMPS)/equivalence.sha
	$(call check_equivalence,$(EQ_NETLIST))
	touch $@

equivalence: $(BUILD)/equivalence.pass

# constraints and taps of the placed design
EARLY_DEF ?= $(BUILD)/detail_place.def
EARLY_OUT ?= build/signoff-early-$(NAME)

early: $(EARLY_DEF)
	signoff run signoff/$(NAME).toml -j $(THREADS) --early $(EARLY_DEF) --out $(EARLY_OUT)

# placed design against the floorplan and scan targets
CHECK_DEF ?= $(BUILD)/detail_place.def
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.def))

checks: check-flow check-flow-case check-floorplan check-floorplan-cases

check-flow: $(CHECK_DEF)
	$(call check_flow,$(CHECK_DEF:.def=.odb),constraints/func.sdc)
	$(call check_flow,$(CHECK_DEF:.def=.odb),constraints/shift.sdc)

# a constraint file that leaves registers untimed must be refused
check-flow-case: $(CHECK_DEF)
	$(call check_flow_case,$(CHECK_DEF:.def=.odb),tests/cases/check_flow_reg_clock_removed.sdc)

check-floorplan: $(CHECK_DEF)
	$(STAGE_ENV) CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl

# every broken floorplan must be refused; the cases are made from the row floorplan with 64-bit
# capture RAMs
check-floorplan-cases:
	@for case in $(FLOORPLAN_CASES); do \
	    if $(STAGE_ENV) FLOORPLAN=row CAPTURE_MACRO=fakeram_256x64 CHECK_DEF=$$case $(PNR) scripts/check_floorplan.tcl > /dev/null 2>&1; \
	    then echo "$$case: passed the floorplan check"; exit 1; else echo "$$case: refused"; fi; \
	done

# the layout that the sign-off steps judge
LAYOUT ?= $(BUILD)
SIGNOFF_CONFIG ?= signoff/$(NAME).toml

# signal shapes on the reserved M7 tracks of the routed design
check-tracks:
	$(STAGE_ENV) CHECK_DEF=$(CHECK_DEF) $(PNR) scripts/check_tracks.tcl

# pin and obstruction shapes of the abstract LEF on the reserved M7 tracks, read by the open
# tools as the chip flow will read them
.PHONY: check-lef-tracks lef-compare view-timing view-arcs-change view-timing-case
CHECK_LEF ?= $(LAYOUT)/views/quarto_ace.lef
check_lef_tracks = CHECK_LEF=$(1) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 1 scripts/check_lef_tracks.tcl

check-lef-tracks:
	$(call check_lef_tracks,$(CHECK_LEF))

# outline and pins of the abstract LEF against the LEF of an earlier release (LEF_REFERENCE).
# LEF_COMPARE_MODE=positions lets the outline and pin positions change, and holds every pin to
# its edge, its order along the edge, its layers and its shape sizes.
LEF_REFERENCE ?=
LEF_COMPARE_MODE ?=

lef-compare: $(CHECK_LEF)
	@test -n "$(LEF_REFERENCE)" || { echo "LEF PINS FAIL: no reference LEF given (LEF_REFERENCE)"; exit 1; }
	@test -z "$(filter-out positions,$(LEF_COMPARE_MODE))" || \
	    { echo "LEF PINS FAIL: LEF_COMPARE_MODE is empty or positions, not $(LEF_COMPARE_MODE)"; exit 1; }
	python3 scripts/compare_lef_pins.py $(if $(LEF_COMPARE_MODE),--positions-move )$(LEF_REFERENCE) $(CHECK_LEF)

# setup and hold with a switching wire on every reserved M7 track, and the block as delivered
# each mode in a session of its own, as delivered (no wires) and with the trunk
TRUNK_DEF ?= $(LAYOUT)/final.def
TRUNK_DIR ?= $(LAYOUT)/trunk

trunk-timing: $(TRUNK_DEF) flow/trunk_timing.tcl scripts/trunk_spef.py constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(TRUNK_DIR)
	@failed=0; for wires in 0 1; do for mode in func shift; do \
	    log=$(TRUNK_DIR)/trunk_timing_$${mode}_$$wires.log; \
	    $(STAGE_ENV) TRUNK_DEF=$(TRUNK_DEF) TRUNK_DIR=$(TRUNK_DIR) TRUNK_WIRES=$$wires TRUNK_MODE=$$mode \
	        openroad -exit -no_splash -threads $(THREADS) flow/trunk_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(m7 nets|nets coupled|noise:|(func|shift) (delivered|trunk)|PASS|FAIL|Error)' $$log; \
	    grep -q "^PASS trunk timing, $$mode " $$log || failed=1; \
	done; done; exit $$failed

# interface timing of the Liberty views against the routed block; each corner, and the
# block and its view, in a timer session of their own
VIEW_TIMING_DIR ?= $(LAYOUT)/view_timing
VIEW_TIMING_CORNERS := ss ff
VIEW_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(VIEW_TIMING_DIR)
TIMER = sta -no_splash -threads $(THREADS) -exit

$(VIEW_TIMING_DIR)/block_%.tsv: $(LAYOUT)/final.v $(LAYOUT)/final.spef scripts/view_timing.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@$(VIEW_TIMING_ENV) TIMING_SIDE=block CORNER=$* NETLIST=$(LAYOUT)/final.v SPEF=$(LAYOUT)/final.spef \
	    $(TIMER) scripts/view_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -5 $(@D)/block_$*.log; exit 1; }

$(VIEW_TIMING_DIR)/view_%.tsv: $(LAYOUT)/views/quarto_ace_%.lib scripts/view_timing.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@$(VIEW_TIMING_ENV) TIMING_SIDE=view CORNER=$* VIEW_LIB=$< \
	    $(TIMER) scripts/view_timing.tcl > $(@D)/view_$*.log 2>&1 || { tail -5 $(@D)/view_$*.log; exit 1; }

view-timing: $(foreach corner,$(VIEW_TIMING_CORNERS),$(VIEW_TIMING_DIR)/block_$(corner).tsv $(VIEW_TIMING_DIR)/view_$(corner).tsv)
	python3 scripts/view_timing.py $(VIEW_TIMING_DIR)

# arcs of the views against the view timing of an earlier release (VIEW_REFERENCE, a folder)
VIEW_REFERENCE ?=

view-arcs-change: view-timing
	@test -n "$(VIEW_REFERENCE)" || { echo "no earlier view timing given (VIEW_REFERENCE)"; exit 1; }
	python3 scripts/view_arcs_change.py $(VIEW_REFERENCE) $(VIEW_TIMING_DIR)

# the SS view with the late clock-to-output of coef_valid 30 ps slower must be refused
VIEW_CASE_DIR = $(VIEW_TIMING_DIR)/case

view-timing-case: $(VIEW_TIMING_DIR)/block_ss.tsv $(VIEWS)/quarto_ace_ss.lib
	@mkdir -p $(VIEW_CASE_DIR)
	python3 tests/cases/view_timing_slow_coef_valid.py < $(VIEWS)/quarto_ace_ss.lib > $(VIEW_CASE_DIR)/quarto_ace_ss.lib
	@PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(VIEW_CASE_DIR) TIMING_SIDE=view CORNER=ss VIEW_LIB=$(VIEW_CASE_DIR)/quarto_ace_ss.lib \
	    $(TIMER) scripts/view_timing.tcl > $(VIEW_CASE_DIR)/view_ss.log 2>&1 || { tail -5 $(VIEW_CASE_DIR)/view_ss.log; exit 1; }
	@out=$$(python3 scripts/view_timing.py $(VIEW_TIMING_DIR) $(VIEW_CASE_DIR) --corners ss); status=$$?; \
	    echo "$$out" | grep -E '^  ss east outputs|FAIL|PASS'; \
	    test $$status -ne 0 && echo "$$out" | grep -q '^  ss east outputs late: .* worst coef_valid' \
	    && echo "tests/cases/view_timing_slow_coef_valid.py: refused"

# own checks: four-state reset, scan shift, SLVT share
CHECK_WORK ?= $(BUILD)/checks
CHECK_ENV = SIM4='$(SIM4)' SIM2='$(SIM2)' PLATFORM_DIR=$(PLATFORM_DIR) CHECK_WORK=$(CHECK_WORK)
FINAL_NETLIST ?= $(BUILD)/detail_place.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SLVT_NETLIST ?= $(FINAL_NETLIST)

xcheck: $(BUILD)/synth.v
	$(CHECK_ENV) scripts/xcheck.sh rtl
	$(CHECK_ENV) scripts/xcheck.sh $(BUILD)/synth.v

xcheck-final: $(FINAL_NETLIST)
	$(CHECK_ENV) scripts/xcheck.sh $(FINAL_NETLIST)

scan-shift: $(SCAN_NETLIST)
	$(CHECK_ENV) scripts/scan_shift.sh $(SCAN_NETLIST)

SLVT_SYNTH ?= $(BUILD)/synth.v

slvt: $(SLVT_SYNTH) $(SLVT_NETLIST)
	python3 scripts/slvt_share.py $(SLVT_SYNTH)
	python3 scripts/slvt_share.py $(SLVT_NETLIST)

# edges at every SRAM clock pin against the cycles that enable it, over the workload
macro-clock: $(FINAL_NETLIST)
	$(CHECK_ENV) CHECK_WORK=$(CHECK_WORK)/macro-clock scripts/macro_clock.sh rtl
	$(CHECK_ENV) CHECK_WORK=$(CHECK_WORK)/macro-clock scripts/macro_clock.sh $(FINAL_NETLIST)

# the RTL in lockstep over every bench run, at the configuration's period, against release 1.2
# (commit fcd69be) with every output and the registers that the 1.3 coefficient port corrects, or
# at 128-bit capture words against release 1.4 (commit 010ccd7) with every output and every
# register that the register port reads, in every cycle. At 128-bit capture words the capture-path
# bench's abort and disable cases run in lockstep as well, and a held pair must be met at an
# abort, a disable and a core reset.
lockstep:
	$(CHECK_ENV) scripts/lockstep.sh rtl

# the held pair of the 128-bit capture words at an abort, a disable, a core reset and a restart,
# and the abort, the disable and both resets in mid-burst in every cycle position of a capture
# word, with both capture organizations side by side in every cycle; the bench sets each copy's word
# itself, so it runs the same under every CONFIG
capture-cases:
	$(CHECK_ENV) scripts/capture_cases.sh rtl

# bad inputs of the RTL simulations at the configuration's capture word
check-cases-rtl:
	$(CHECK_ENV) scripts/xcheck.sh bad
	$(CHECK_ENV) scripts/lockstep.sh bad
	$(CHECK_ENV) CHECK_WORK=$(CHECK_WORK)/macro-clock scripts/macro_clock.sh bad

# every check must fail on its bad inputs, those of the RTL simulations at both capture words
check-cases:
	$(MAKE) --no-print-directory CONFIG=1100 check-cases-rtl
	$(MAKE) --no-print-directory CONFIG=ram128 check-cases-rtl
	$(CHECK_ENV) scripts/capture_cases.sh bad
	$(CHECK_ENV) scripts/bench_cases.sh
	$(MAKE) --no-print-directory $(addprefix proof-,$(filter caught_%,$(PROOFS)))
	$(CHECK_ENV) scripts/scan_shift.sh bad
	python3 scripts/slvt_share.py bad
	@case=tests/cases/check_lef_tracks_obstruction_on_track.lef; \
	out=$$($(call check_lef_tracks,$$case) 2>&1); status=$$?; \
	echo "$$out" | grep -E '^(  OBS|  PIN|FAIL|PASS)'; \
	test $$status -ne 0 && echo "$$out" | grep -q '^FAIL lef tracks: 1 shapes on reserved tracks' && echo "$$case: refused"
	@case=tests/cases/compare_lef_pins_moved.sed; lef=tests/cases/check_lef_tracks_obstruction_on_track.lef; \
	mkdir -p $(BUILD)/checks && sed -f $$case $$lef > $(BUILD)/checks/lef_pins_moved.lef; \
	out=$$(python3 scripts/compare_lef_pins.py $$lef $(BUILD)/checks/lef_pins_moved.lef 2>&1); status=$$?; \
	echo "$$out" | grep -E '^(  pin|LEF PINS)'; \
	test $$status -ne 0 && echo "$$out" | grep -q '^  pin core_clk: shapes changed' && echo "$$case: refused"
	@case=tests/cases/compare_lef_pins_swapped.sed; lef=tests/cases/compare_lef_pins_edges.lef; \
	mkdir -p $(BUILD)/checks && sed -f $$case $$lef > $(BUILD)/checks/lef_pins_swapped.lef; \
	out=$$(python3 scripts/compare_lef_pins.py --positions-move $$lef $(BUILD)/checks/lef_pins_swapped.lef 2>&1); status=$$?; \
	echo "$$out" | grep -E '^(  [a-z]+ edge: order|LEF PINS)'; \
	test $$status -ne 0 && echo "$$out" | grep -q '^  west edge: order changed at pin 2 of 3 (cap_valid, cap_target_q\[9\]' && echo "$$case: refused"

# clock tree of the routed design at every corner and mode, then its bad inputs
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift
CLOCK_LOGS ?= $(LAYOUT)/logs
CLOCK_ENV = $(STAGE_ENV) CHECK_ODB=$(LAYOUT)/final.odb CHECK_SPEF=$(LAYOUT)/final.spef

clock-report: $(LAYOUT)/final.odb $(LAYOUT)/final.spef
	@mkdir -p $(CLOCK_LOGS)
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_LOGS)/clock_$${mode}_$$corner.log; \
	    $(CLOCK_ENV) MODE=$$mode CORNER=$$corner $(PNR) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(clock report|utilization|core_clk|reg_clk|sram clock pins|clock tree|limit|  over|FAIL|CLOCK)' $$log \
	        || { tail -5 $$log; failed=1; }; \
	done; done; \
	$(MAKE) --no-print-directory clock-report-case || failed=1; \
	test $$failed -eq 0

# a clock-path limit under the worst slew of the trees at SS, and constraints without a limit, must be refused
.PHONY: clock-report-case

clock-report-case: $(LAYOUT)/final.odb $(LAYOUT)/final.spef
	@mkdir -p $(CLOCK_LOGS)
	@case=tests/cases/clock_report_limit_below_slew.sdc; log=$(CLOCK_LOGS)/clock_case_limit_below_slew.log; \
	$(CLOCK_ENV) MODE=func CORNER=ss CLOCK_SDC=$$case $(PNR) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(limit|FAIL|CLOCK)' $$log || tail -5 $$log; \
	test $$status -ne 0 && grep -q "^limit from $$case: 40 ps, [1-9][0-9]* pins over" $$log && echo "$$case: refused"
	@case=tests/cases/clock_report_no_limit.sdc; log=$(CLOCK_LOGS)/clock_case_no_limit.log; \
	$(CLOCK_ENV) MODE=func CORNER=ss CLOCK_SDC=$$case $(PNR) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(limit|FAIL|CLOCK)' $$log || tail -5 $$log; \
	test $$status -ne 0 && grep -q "^FAIL: $$case sets no clock-path transition limit" $$log && echo "$$case: refused"

# the whole sign-off, then the checks it leaves to the project, each counted
SIGNOFF_STEPS := signoff-run check-tracks check-lef-tracks trunk-timing view-timing xcheck-final scan-shift macro-clock slvt \
                 clock-report lockstep

# the release bars; SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?= --release

signoff-run: $(LAYOUT)/final.gds $(LAYOUT)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_THREADS) $(SIGNOFF_FLAGS)

# one configuration: its layout and hand-off, then each step
signoff-config: $(BUILD)/final.gds $(VIEW_FILES)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS) equivalence; do \
	    if $(MAKE) $$step LAYOUT=$(BUILD) FINAL_NETLIST=$(BUILD)/final.v CHECK_DEF=$(BUILD)/final.def EQ_NETLIST=$(BUILD)/final.v; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every configuration, two side by side, each in its own folder and log, then the pins of the
# LEFs against the 1.1 GHz grade's: equal for the 1250 grade and the memory derivative, moved
# along their edges for the compact outline, then the capture-path bench and the mutant proofs.
# Two whole sign-offs side by side peak at about 38 GB, so a third waits.
signoff-%:
	@echo "config $*: make signoff-config CONFIG=$*, log in build/signoff-$*.log"
	@$(MAKE) --no-print-directory -j1 CONFIG=$* signoff-config > build/signoff-$*.log 2>&1; status=$$?; \
	    grep -E '^(SIGNOFF|signoff: .* failed|[0-9]+ passed)' build/signoff-$*.log | sed 's/^/config $*: /'; exit $$status

signoff:
	@status=0; $(MAKE) --no-print-directory -k -j2 $(addprefix signoff-,$(CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory CONFIG=1250 lef-compare LEF_REFERENCE=build/quarto_ace/views/quarto_ace.lef || status=1; \
	$(MAKE) --no-print-directory CONFIG=compact lef-compare LEF_REFERENCE=build/quarto_ace/views/quarto_ace.lef \
	    LEF_COMPARE_MODE=positions || status=1; \
	$(MAKE) --no-print-directory CONFIG=ram128 lef-compare LEF_REFERENCE=build/quarto_ace/views/quarto_ace.lef || status=1; \
	$(MAKE) --no-print-directory capture-cases || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	exit $$status

# slack and electrical checks alone, between layouts
signoff-quick: $(LAYOUT)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_THREADS) --only slack,electrical --out build/signoff-quick-$(NAME)

# testbench through sign-off
bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# mutant draws outside CI: the default draw and seeds 2 to 6 at both capture words, three side
# by side, each in its own output folder, then their table
DRAW_SEEDS := 0 2 3 4 5 6
DRAWS := $(foreach design,quarto_ace quarto_ace_ram128,$(foreach seed,$(DRAW_SEEDS),draw-$(design)-$(seed)))

draw-%:
	@design=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); out=build/draws/$$design-$$seed; \
	    if [ "$$seed" = 0 ]; then option=""; else option="--seed $$seed"; fi; \
	    signoff run signoff/$$design.toml -j $(THREADS) --only lock,design,bench,coverage,mutants $$option \
	        --out $$out > $$out.log 2>&1; status=$$?; echo "draw $$design seed $$seed: $$(tail -1 $$out.log)"; exit $$status

mutant-draws:
	@rm -rf build/draws; mkdir -p build/draws
	-@$(MAKE) --no-print-directory -k -j3 $(DRAWS)
	python3 scripts/draw_table.py build/draws | tee build/draws/table.rst

# bad inputs of the sign-off bench's own cases
bench-cases:
	$(CHECK_ENV) scripts/bench_cases.sh

# proofs that surviving mutants change no output, and their bad inputs, four side by side
PROOFS := $(patsubst proofs/%.sby,%,$(wildcard proofs/*.sby))

proof-%:
	@out=$$(PROOF_WORK=build/proofs scripts/mutant_proof.sh $* 2>&1); status=$$?; \
	    echo "$$out" | grep -E '^(proof|PROOF FAIL)'; exit $$status

proofs:
	@$(MAKE) --no-print-directory -k -j4 $(addprefix proof-,$(PROOFS))

# everything that continuous integration runs, each step counted: the bench and the checks'
# bad inputs once, then the flow through detailed placement and its checks for each configuration,
# side by side
CI_STEPS := bench check-cases capture-cases
CI_CONFIG_STEPS := xcheck lockstep place checks scan-shift macro-clock slvt equivalence early

ci-config:
	@passed=0; failed=0; \
	for step in $(CI_CONFIG_STEPS); do \
	    if $(MAKE) $$step EARLY_OUT=build/signoff-early-ci-$(NAME); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-%:
	@echo "config $*: make ci-config CONFIG=$*, log in build/ci-$*.log"
	@rm -f build/ci-$*.status; $(MAKE) --no-print-directory -j1 CONFIG=$* ci-config > build/ci-$*.log 2>&1; status=$$?; \
	    echo $$status > build/ci-$*.status; \
	    grep -E '^(ci: .* failed|[0-9]+ passed)' build/ci-$*.log | sed 's/^/config $*: /'; exit $$status

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	$(MAKE) --no-print-directory -k -j4 $(addprefix ci-,$(CONFIGS)); \
	for config in $(CONFIGS); do \
	    echo "== config $$config"; cat build/ci-$$config.log; \
	    if test "$$(cat build/ci-$$config.status 2>/dev/null)" = 0; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: config $$config failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# picture of the routed block and report excerpts for runs/, from the last whole sign-off
EXCERPT_RUN ?= the last whole sign-off run

picture: $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=runs/routed_$(NAME).png PICTURE_LAYERS="M4 M5 M6 M7" PICTURE_WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# power of the workload by part, unit and cell, from a sign-off run's instance report
POWER_REPORT ?= build/signoff/$(NAME)/power/instances.tsv

power-split:
	python3 scripts/power_split.py $(POWER_REPORT)

excerpt:
	python3 scripts/signoff_excerpt.py build/signoff/$(NAME) "$(EXCERPT_RUN)" runs/signoff-excerpt_$(NAME).rst

clean:
	rm -rf $(BUILD) build/signoff-early-$(NAME) build/signoff-early-ci-$(NAME) build/signoff-bench build/signoff-quick-$(NAME)
