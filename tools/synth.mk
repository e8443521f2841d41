# SYNTHESIS
# gatesyn runs tools/synth.tcl; its words are the output folder, the SDC and the RTL files.
SYNTH_THREADS ?= 8
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn $(SYNTH_SCRIPT)
