# synthesis, layout, simulation and equivalence commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORT_DIR,PARAMETERS,LOG)
synthesize = $(SYNTH) tools/synth.tcl -files $(1) -sdc $(2) -netlist $(3) -reports $(4) \
  -parameters '$(5)' -stages $(basename $(3))_stages > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }

# $(call layout_step,SCRIPT,LOG)
layout_step = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB_FILE)
prove = $(EQUIV) --config $(1)

# equivalence with the RTL, scan held off
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so the job runs in the
# real path of FOLDER with its inputs in FOLDER/in. The scan outputs are taken off the reference and
# off a copy of the netlist, because the RTL ties them to 0 and the layout drives them from the chains.
EQUIV_TOP ?= astoria_tae
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 3600
EQUIV_PHYSICAL_CELLS ?= FILLER* DECAP* TAPCELL*

# $(call equivalence,DESIGN,STAGES,FOLDER,SOURCES,INCLUDE_DIRS,PARAMETERS)
# DESIGN is a netlist (.v) or a layout database (.odb), STAGES the stage folder of its synthesis.
equivalence = set -e; \
  test -f "$(1)" || { echo "equivalence: no design '$(1)'"; exit 1; }; \
  test -d "$(2)" || { echo "equivalence: no synthesis stages '$(2)'"; exit 1; }; \
  run=$$(realpath -m $(3)); rm -rf $$run; mkdir -p $$run/in $$run/prep; \
  libs=$$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh); \
  $(SYNTH) ref --top $(EQUIV_TOP) $$(printf -- '--lib %s ' $$libs) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix -I ,$(5)) $(addprefix -G ,$(6)) \
    --findings $$run/in/reference.findings -o $$run/in/reference.v $(4) > $$run/prep/reference.log 2>&1 \
    || { tail -n 30 $$run/prep/reference.log; exit 1; }; \
  case "$(1)" in \
    *.odb) printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(1) '$(EQUIV_PHYSICAL_CELLS)' \
             $$run/prep/design.v > $$run/prep/netlist.tcl; \
           $(PNR) -exit $$run/prep/netlist.tcl > $$run/prep/netlist.log 2>&1 \
             || { tail -n 30 $$run/prep/netlist.log; exit 1; } ;; \
    *.v) cp $(1) $$run/prep/design.v ;; \
    *) echo "equivalence: $(1) is neither a netlist nor a database"; exit 1 ;; \
  esac; \
  $(PYTHON) tools/remove_ports.py $$run/prep/design.v $$run/in/netlist.v --top $(EQUIV_TOP) \
    $(addprefix --port ,$(EQUIV_REMOVED_PORTS)); \
  cp -r $(2) $$run/in/stages; \
  sed -e 's|@TOP@|$(EQUIV_TOP)|' -e "s|@LIBERTY@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
    tools/equivalence.yaml.in > $$run/job.yaml; \
  status=0; (cd $$run && $(call prove,job.yaml)) > $$run/prove.log 2>&1 || status=$$?; \
  tail -n 15 $$run/prove.log; \
  echo "equivalence: $(1) exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or not run)"; \
  exit $$status
