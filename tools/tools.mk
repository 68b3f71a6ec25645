SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck
DRAW_EXE := openroad

# synthesis
# $(call synthesize,TOP,NETLIST,LOG); the target exports SYNTH_RTL, SYNTH_SDC, SYNTH_BLACKBOXES,
# SYNTH_KEEP_MODULES and SYNTH_RESETS, and the kit settings give SYNTH_LIBS, SYNTH_MACRO_LIBS, DONT_USE_CELLS and TIE_CELLS
synthesize = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl $(1) $(2) > $(3) 2>&1

# layout stage
# $(call layout_stage,SCRIPT,LOG); the router runs an OpenROAD Tcl script and ends with it
layout_stage = $(PNR_EXE) -exit $(1) > $(2) 2>&1

# picture from a DEF
# $(call draw,SCRIPT,LOG); the router draws nothing, so OpenROAD renders off screen
draw = QT_QPA_PLATFORM=offscreen $(DRAW_EXE) -no_init -exit $(1) > $(2) 2>&1

# GDS from a DEF
# $(call stream_gds,DEF,TOP,LYT,GDS_FILES,OUT,LOG); KLayout merges the cells' layouts into the routed DEF with
# the flow's own merge script, where it lies; the LYT names its LEF files relative to the DEF's folder
STREAM_EXE := klayout
stream_gds = $(STREAM_EXE) -zz -rd design_name=$(2) -rd in_def=$(1) -rd in_files="$(4)" -rd seal_file= \
	-rd out_file=$(5) -rd tech_file=$(3) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(6) 2>&1
stream_lyt = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(1) --output $(2) \
	--lef-files $(3) --reference-dir $(4) > /dev/null

# simulation and equivalence
# $(call simulate,FILELIST,TOP,SEED,LOG) and $(call prove_equal,JOB,LOG)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# the testbench's runs in the four-state simulator; tb/bench.mk gives the cell models and the bench top.
# all runs take one compile: $(call bench_sim_batch,RUNS_FILE,OUT_DIR), one line of plusargs a run in
# RUNS_FILE; OUT_DIR/records.txt then holds a line 'ROW V EXIT status=N' a run, and OUT_DIR/rows/ROW/stdout
# its output
bench_sim_batch = $(SIM_EXE) batch --plain --timescale 1ns/1ps -v $(BENCH_CELLS) --top $(BENCH_TOP) \
	$(BENCH_RTL) $(BENCH_FILES) --lanes $(1) --out $(2)
prove_equal = $(EQUIV_EXE) --config $(1) > $(2) 2>&1

export THREADS

# per-net layer ranges for the top's long buses, sourced by the global-route stage
export ROUTER_NET_LAYERS = $(ROOT)/tools/net_layers.tcl

# the top's repair works to the electrical limits only, not against crosstalk noise
export ROUTER_REPAIR_LIMITS = $(ROOT)/tools/repair_limits.tcl

# the router's own steps on a routed design (markers, copies, repair on extracted wires), sourced by the
# route and ECO stages
export ROUTER_ROUTED_STEPS = $(ROOT)/tools/routed_steps.tcl

# the hooks above, whose content counts into every layout stage's key
LAYOUT_HOOKS = $(ROUTER_NET_LAYERS) $(ROUTER_REPAIR_LIMITS) $(ROUTER_ROUTED_STEPS)
