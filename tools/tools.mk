# synthesis, layout, simulation and equivalence commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORT_DIR,PARAMETERS,LOG)
synthesize = $(SYNTH) tools/synth.tcl -files $(1) -sdc $(2) -netlist $(3) -reports $(4) \
  -parameters '$(5)' > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }

# $(call layout_step,SCRIPT,LOG)
layout_step = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB_FILE)
prove = $(EQUIV) --config $(1)
