THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# place and route; routing stages take seven threads, so that both speed grades route side by side on 15 cores
ROUTE_THREADS := 7
pnr = laypnr -exit -no_splash -threads $(1)
PNR := $(call pnr,$(THREADS))
HOOK_DIR := tools/hooks

# four-state simulation, as a template for the check scripts
SIM4 := poppy sim -nospecify --threads 2 --build-threads 2 -f {files} --top {top} --seed {seed}

# two-state simulation of the testbench, built in {build} and run with {plusargs}, as a template for the check scripts
SIM2 := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -f {files} --top-module {top} --Mdir {build} -o {top} && {build}/{top} {plusargs}

# constraints and supplies of a placed checkpoint, one sign-off mode at a time
define check_flow
	@echo "check-flow: $(2) on $(1)"
	@$(STAGE_ENV) CHECK_DB=$(1) SDC=$(2) laypnr -exit -no_splash -threads $(THREADS) --no-guess \
	    --run-record $(BUILD)/logs/check_flow_$(notdir $(basename $(2))).json tools/check_flow.tcl \
	    > $(BUILD)/logs/check_flow_$(notdir $(basename $(2))).log 2>&1 \
	    || { grep -E 'ERROR|^Check|run ends' $(BUILD)/logs/check_flow_$(notdir $(basename $(2))).log; exit 1; }
endef

# the same check on a bad constraint file, which it must refuse on an unconstrained endpoint
define check_flow_case
	@$(STAGE_ENV) CHECK_DB=$(1) SDC=$(2) laypnr -exit -no_splash -threads $(THREADS) --no-guess \
	    tools/check_flow.tcl > $(BUILD)/logs/check_flow_case.log 2>&1; status=$$?; \
	grep -E 'unconstrained endpoints outside' $(BUILD)/logs/check_flow_case.log; \
	test $$status -ne 0 && grep -q 'unconstrained endpoints outside the SRAMs without a clock' $(BUILD)/logs/check_flow_case.log \
	    && echo "$(2): refused"
endef

# synthesis
SYNTH_EFFORT ?= high
SLVT_PRICE ?= 0.3
SYNTH_DERATE ?= 0.12
SYNTH_UNITS := capture basis_gen crossbar mac_lane solver job_arbiter reg_port reg_bridge reg_file
SYNTH_SETTINGS = units=$(SYNTH_UNITS) effort=$(SYNTH_EFFORT) slvt_price=$(SLVT_PRICE) derate=$(SYNTH_DERATE) LANES=$(LANES) CAPTURE_WORD=$(CAPTURE_WORD)

define synthesize
	@echo "synth: tools/synth.tcl, log in $(BUILD)/logs/synth.log"
	@env SYNTH_TOP=$(DESIGN) SYNTH_PARAMETERS="LANES=$(LANES) CAPTURE_WORD=$(CAPTURE_WORD)" SYNTH_MACROS="$(CAPTURE_MACRO) fakeregfile_128x64" RTL_FILES="$(RTL)" SYNTH_UNITS="$(SYNTH_UNITS)" \
	    SYNTH_SDC=constraints/func.sdc SYNTH_NETLIST=$(BUILD)/synth.v \
	    SYNTH_REPORTS=$(BUILD)/reports/synth SYNTH_STAGES=$(BUILD)/synth_stages \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) SYNTH_DERATE=$(SYNTH_DERATE) \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	    || { grep -E '^(ERROR|Warning)' $(BUILD)/logs/synth.log | tail -20; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(BUILD)/logs/synth.log
	@python3 tools/synth_summary.py $(BUILD)/reports/synth $(BUILD)/reports/synth/hierarchy.v $(DESIGN) > $(BUILD)/reports/synth/summary.txt
	@cat $(BUILD)/reports/synth/summary.txt
endef

# equivalence: the reference is the RTL without the scan outputs, the netlist loses them too
# and scan_en is held low, so the scan muxes pass the functional data
EQ_LIBS = $(wildcard $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib*))) \
          $(PLATFORM_DIR)/lib/NLDM/$(CAPTURE_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

comma := ,
space := $(subst x, ,x)

define check_equivalence
	@echo "eqcheck: $(1) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@gatesyn ref --top $(DESIGN) -G LANES=$(LANES) -G CAPTURE_WORD=$(CAPTURE_WORD) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/drop_port.py $(DESIGN) scan_out $(1) > $(EQ_DIR)/in/net.v
	@cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
endef
