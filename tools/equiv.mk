# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a symbolic link,
# so it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(BUILD)/equiv
# The RTL and the synthesis hints of the design proved; an ECO gives those of its patched copy.
EQUIV_RTL = $(RTL_FILES)
EQUIV_HINTS = $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS := $(shell echo 'source flow/settings.tcl; puts [join $$libs(SS)]' | tclsh 2>/dev/null)

EQUIV_REF = gatesyn ref --top $(TOP) --threads $(THREADS) \
	$(addprefix --lib ,$(EQUIV_LIBS)) \
	--blackbox fakeram7_256x256 --remove-port scan_out \
	-o $(EQUIV_DIR)/in/ref.v \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv $(EQUIV_RTL)

comma := ,
empty :=
space := $(empty) $(empty)

# Scan is compared in functional mode: scan_en is held low and the scan outputs,
# which the RTL ties off, are taken off both sides. With two clocks the glitch rule
# is off, so crossings rest on the sign-off crossing check instead.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
define equiv-recipe
@test -n "$(EQUIV_LIBS)" || { echo "equiv: no Liberty files from flow/settings.tcl"; exit 1; }
@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
@$(EQUIV_REF) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
@$(PYTHON) scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(TOP) --port scan_out
@cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
@cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep 'Verdict' run.log | tail -n 1 | sed 's/.*Verdict/Verdict/'; \
	exit $$status
endef
