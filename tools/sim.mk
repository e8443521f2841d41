# SIMULATOR
# Kit cells in the RTL or a netlist come from the platform's cell models, read as a
# library so that only used cells load.
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_SEED ?= 1
SIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) $(addprefix -v ,$(SIM_CELLS))

# LINT
# Verilator builds the bench for sign-off, so the RTL is linted there too. The
# waiver file silences the kit's cell models, which are not ours to change.
LINT = verilator --lint-only -Wall --timing --timescale 1ns/1ps

define LINT_WAIVERS
`verilator_config
lint_off -rule SPECIFYIGN -file "$(FLOW_HOME)/platforms/asap7/verilog/*"
lint_off -rule BLKSEQ -file "$(FLOW_HOME)/platforms/asap7/verilog/*"
lint_off -rule UNDRIVEN -file "$(FLOW_HOME)/platforms/asap7/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "$(FLOW_HOME)/platforms/asap7/verilog/*"
endef
export LINT_WAIVERS
