# synthesis, layout, simulation and equivalence commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# the routed repair of the ECO stage
ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl
export ROUTED_REPAIR_SCRIPT

# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORT_DIR,DEFINES,LOG), DEFINES as NAME=VALUE words
synthesize = $(SYNTH) tools/synth.tcl -files $(1) -sdc $(2) -netlist $(3) -reports $(4) \
  -defines '$(5)' -stages $(basename $(3))_stages > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }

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

# $(call equivalence,DESIGN,STAGES,FOLDER,SOURCES,INCLUDE_DIRS,PARAMETERS,DEFINES)
# DESIGN is a netlist (.v) or a layout database (.odb), STAGES the stage folder of its synthesis.
# EQUIV_RENAME may name a file of instances to rename in the netlist first (tools/remove_ports.py).
equivalence = set -e; \
  test -f "$(1)" || { echo "equivalence: no design '$(1)'"; exit 1; }; \
  test -d "$(2)" || { echo "equivalence: no synthesis stages '$(2)'"; exit 1; }; \
  run=$$(realpath -m $(3)); rm -rf $$run; mkdir -p $$run/in $$run/prep; \
  libs=$$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh); \
  $(SYNTH) ref --top $(EQUIV_TOP) $$(printf -- '--lib %s ' $$libs) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix -I ,$(5)) $(addprefix -G ,$(6)) $(addprefix -D ,$(7)) \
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
    $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME)); \
  cp -r $(2) $$run/in/stages; \
  sed -e 's|@TOP@|$(EQUIV_TOP)|' -e "s|@LIBERTY@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
    tools/equivalence.yaml.in > $$run/job.yaml; \
  status=0; (cd $$run && $(call prove,job.yaml)) > $$run/prove.log 2>&1 || status=$$?; \
  tail -n 15 $$run/prove.log; \
  echo "equivalence: $(1) exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or not run)"; \
  exit $$status

# synthesis of a small top around hardened blocks, by flags
# $(call synthesize_top,TOP,SOURCES,LIBERTY_FILES,SDC,NETLIST,LOG)
# The blocks' Liberty goes last in LIBERTY_FILES, since the first file read sets the time unit.
synthesize_top = dont_use=$$(echo 'source flow/settings.tcl; puts $$dont_use_cells' | tclsh); \
  $(SYNTH) --top $(1) $(addprefix --lib ,$(3)) --sdc $(4) $$(printf -- '--dont-use %s ' $$dont_use) \
    --same-polarity --threads 4 --stat $(basename $(5)).cells -o $(5) $(2) > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }

# equivalence of a mutated copy of the RTL with the RTL, scan held off
# eqcheck reads word-level cells in the golden only, so the mutated copy is synthesized and its
# netlist is proved twice, each under mode replace: against the reference of the mutated copy, which
# checks the synthesis, and against the reference of the RTL, where every power-up of the mutant has
# to act as some power-up of the RTL. The modules on the patch's 'Boxed:' line stay black boxes on
# both sides, their outputs free at every cycle, which can only make the proof harder.
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 600

# $(call mutant_equivalence,PATCH,FOLDER,SOURCES,INCLUDE_DIRS,PARAMETERS,DEFINES)
mutant_equivalence = set -e; \
  test -f "$(1)" || { echo "mutant: no patch '$(1)'"; exit 1; }; \
  run=$$(realpath -m $(2)); rm -rf $$run; mkdir -p $$run/in $$run/prep/mutated; \
  libs=$$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh); \
  boxes=$$(sed -n 's/^Boxed: //p' $(1)); \
  options="--top $(EQUIV_TOP) $$(printf -- '--lib %s ' $$libs) --boxes-by-parameters \
    $$(printf -- '--blackbox %s ' $$boxes) $(addprefix -I ,$(4)) $(addprefix -G ,$(5)) $(addprefix -D ,$(6))"; \
  cp --parents $(3) $(foreach dir,$(4),$(wildcard $(dir)/*.svh $(dir)/*.vh)) $$run/prep/mutated/; \
  patch -d $$run/prep/mutated -p1 -s --no-backup-if-mismatch < $(1) > $$run/prep/patch.log 2>&1 \
    || { cat $$run/prep/patch.log; echo "mutant: $(1) does not apply"; exit 1; }; \
  $(SYNTH) ref $$options -o $$run/in/original.v $(3) > $$run/prep/original.log 2>&1 \
    || { tail -n 30 $$run/prep/original.log; exit 1; }; \
  (cd $$run/prep/mutated && $(SYNTH) ref $$options -o $$run/in/mutated.v $(3)) > $$run/prep/mutated.log 2>&1 \
    || { tail -n 30 $$run/prep/mutated.log; exit 1; }; \
  (cd $$run/prep/mutated && $(SYNTH) $$options --registers keep --same-polarity --threads $(MUTANT_THREADS) \
    --stages $$run/in/stages -o $$run/in/netlist.v $(3)) > $$run/prep/synthesis.log 2>&1 \
    || { tail -n 30 $$run/prep/synthesis.log; exit 1; }; \
  status=0; \
  for golden in mutated original; do \
    sed -e "s|@GOLDEN@|$$golden|g" -e 's|@TOP@|$(EQUIV_TOP)|' \
      -e "s|@LIBERTY@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
      -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' \
      tools/mutant_equivalence.yaml.in > $$run/$$golden.yaml; \
    start=$$(date +%s); result=0; \
    (cd $$run && $(call prove,$$golden.yaml)) > $$run/$$golden.log 2>&1 || result=$$?; \
    echo "mutant $$(basename $(1) .patch): netlist of the mutant against the $$golden RTL, exit $$result," \
      "$$(( $$(date +%s) - start )) s (0 equivalent, 1 not, 2 no answer, 3-5 refused or not run)"; \
    grep -m 1 'Verdict' $$run/$$golden.log | sed 's/.*Verdict: /  /' | cut -c 1-160 || true; \
    test $$result = 0 || status=$$result; \
  done; \
  exit $$status
