# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
GATESYN := gatesyn
PNR     := laypnr
POPPY   := poppy
EQCHECK := eqcheck
THREADS := 4

# LIBRARIES
# LVT comes first, so flops and clock cells are LVT. The SRAM comes last because the first
# library sets the units (ps, fF).
ASAP7_LIB  := /opt/orfs/flow/platforms/asap7/lib/NLDM
VT_GROUPS  := SIMPLE AO OA INVBUF SEQ
SS_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,$(VT_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIB   := $(ASAP7_LIB)/fakeregfile_32x46.lib
SYNTH_LIBS  = $(SS_LIBS) $(SRAM_LIB)

# SYNTHESIS
# DFFHQx4 has no scan twin, and the fractional sizes are too weak for this clock.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_SCRIPT   := tools/synth.tcl
SLVT_MAX_PCT   := 25
LEAK_PRICE     := 0.1

# The settings and version that a synthesis stamp holds beside its input files.
SYNTH_SETTINGS = $(shell $(GATESYN) --version) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(LEAK_PRICE) $(SLVT_MAX_PCT)

# $(call synthesize,design,build dir,rtl files,black boxes)
synthesize = @echo synthesis of $(1); mkdir -p $(2)/synth && \
	DESIGN=$(1) BUILD_DIR=$(2) $(STAGE_ENV) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_LEAK_PRICE=$(LEAK_PRICE) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(2)/synth/synth.log 2>&1 || { tail -30 $(2)/synth/synth.log; false; } && \
	sed -n 's/^Note: \[FLOW-040\] /estimate /p' $(2)/synth/synth.log >> $(2)/synth/counts.txt

# PLACE AND ROUTE
# The router's crosstalk cures are off, as no sign-off limit asks for them. Over the top's
# partitions they buffered about 6,900 wires into the channels after global route, and left
# 4,651 gcell edges short of tracks. The setting is kept in each database.
PNR_DESIGN_TCL := set_signoff_parts -noise_cures 0
# The 1000 MHz grade buys speed with area: repair prices 1% of the period at 10% of area, where
# the default 1.2% left the bank 66 ps short at placement with 43% of the core free, and goes on
# closing the ends within reach when the worst cannot meet.
G_PNR_DESIGN_TCL := $(PNR_DESIGN_TCL); set_opt_config -area_per_period 10 -close_reachable 1
PNR_SETTINGS    = $(shell $(PNR) -version) $(PNR_DESIGN_TCL)

# STAGE_ENV holds settings that a stage's target gives, such as another constraints file.

# $(call pnr_command,design,build dir,script): the command line alone
pnr_command = DESIGN=$(1) BUILD_DIR=$(2) $(STAGE_ENV) NUM_THREADS=$(THREADS) PNR_DESIGN_TCL="$(PNR_DESIGN_TCL)" $(PNR) -threads $(THREADS) -exit $(3)

# $(call pnr_stage,design,build dir,stage script)
pnr_stage = @echo $(notdir $(basename $(3))) of $(1); DESIGN=$(1) BUILD_DIR=$(2) $(STAGE_ENV) NUM_THREADS=$(THREADS) PNR_DESIGN_TCL="$(PNR_DESIGN_TCL)" $(PNR) -threads $(THREADS) -exit $(3) > $(2)/$(notdir $(basename $(3))).log 2>&1 || { tail -30 $(2)/$(notdir $(basename $(3))).log; false; }

# EQUIVALENCE
EQ_TEMPLATE := tools/eqcheck_job.yaml
EQ_WALL_S   := 1500

# $(call equivalence,design,run dir,rtl files,placed odb or empty,synthesis dir,clocks)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. The scan outputs leave both designs, and scan_en is held at 0.
comma      := ,
EQ_LIBS     = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
equivalence = @echo equivalence of $(1); rm -rf $(2) && mkdir -p $(2)/in && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 && \
	$(if $(4),ODB=$(4) NETLIST=$(2)/in/placed.v $(PNR) -exit tools/write_netlist.tcl > $(2)/netlist.log 2>&1 && \
		python3 tools/drop_ports.py $(2)/in/placed.v $(2)/in/net.v scan_out,\
		python3 tools/drop_ports.py $(5)/$(1).v $(2)/in/net.v scan_out) && \
	cp -r $(5)/stages $(2)/in/st && \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(2)/in/ref.findings && echo dont_care || echo free) && \
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@CLOCKS@|$(6)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" $(EQ_TEMPLATE) > $(2)/job.yaml && \
	cd $$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "eqcheck exit $$status"; exit $$status; }
