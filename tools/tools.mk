SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4
LEC_THREADS ?= 4

TOOL_SCRIPTS := tools/tools.mk tools/synth.tcl tools/drop_ports.py

# Procedures that the layout scripts call where OpenROAD has no command.
PNR_HOOKS := tools/pnr_hooks.tcl
# Every layout session may read them: stages, views, reports and checks.
export FLOW_HOOKS := $(PNR_HOOKS)

# SYNTHESIS
# Reset gates at every top register, and in the slice only where needed.
RESET_GATES_msc_top :=
RESET_GATES_msc_slice := -where_needed
RESET_GATES_msc_top_x4 :=
RESET_GATES_msc_slice_x4 := -where_needed

# $(call run_synth,top,files,black boxes,sdc,folder)
define run_synth
	rm -rf $(5) && mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) SYNTH_RESET_GATES="$(RESET_GATES_$(1))" \
	  SYNTH_LIBERTY="$(SLOW_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(5)/synth.log
endef

# PLACE AND ROUTE
# $(call run_pnr,script,log)
define run_pnr
	$(PNR) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# SIMULATION
# $(call run_sim,file list,top,seed,log)
define run_sim
	$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down. The
# scan outputs come off both sides because stitched chains change them.
# $(call run_lec,top,files,black boxes,netlist,folder,synthesis stages)
define run_lec
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --findings $(5)/in/ref.found -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(4) > $(5)/in/net.v
	cp -r $(6) $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(LEC_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: lec.json"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(LEC) --config job.yaml > lec.log 2>&1; status=$$?; \
	  tail -5 lec.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)
