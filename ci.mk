# continuous integration, included by the Makefile
# Each part runs in a make of its own with its log in build/ci. A failed part prints the end of its
# log and fails CI, and the parts that do not need its result still run.

CI_LOGS := $(BUILD)/ci
CI_SIGNOFF_CORES ?= 3
CI_EQUIV_THREADS ?= 3

# Thread counts are chosen for 15 cores. Each level's flow takes the 8 threads of its settings
# through routing, at which its results repeat exactly, so the two flows side by side ask for one
# thread more than the cores. Each level's checks then run one session at a time.
# Beside the flows run each level's early sign-off on the placed DEF (3 cores), astoria_tae's
# sign-off groups one after another (3), the derivative's bench (3) and the simulations (one or
# two). Beside the routed checks run the crossing reports (4) and, once the sign-off groups and
# simulations are done, the equivalence proofs (3 each).
# The sign-off targets pass CONFIG right after "run", so the core count travels with it.
CI_SIGNOFF = CONFIG='$(CONFIG) -j $(CI_SIGNOFF_CORES)'
CI_ROUTED = LAYOUT_DB=$(FLOW)/final.odb

ci_model-check := model-check
ci_bench := bench $(CI_SIGNOFF)
ci_coverage := coverage $(CI_SIGNOFF)
ci_mutants := mutants $(CI_SIGNOFF)
ci_unit := unit
ci_flow := flow
ci_route := repair
ci_early := early $(CI_SIGNOFF)
ci_gds := gds
ci_equivalence := equivalence $(CI_ROUTED) EQUIV_THREADS=$(CI_EQUIV_THREADS)
ci_check-route := check-route
ci_scan-test := scan-test
ci_floorplan := check-floorplan-route
ci_clock-report-route := clock-report-route
ci_gray-report := gray-report $(CI_ROUTED)
ci_vt-share := vt-share $(CI_ROUTED)

# the derivative at two butterfly units, in its own build folder: its bench on the two-unit cases,
# the simulations at two units, and its layout through routing with the same checks of the
# flow as astoria_tae's
U2 := LEVEL=astoria_tae_u2
U2_FLOW := build/astoria_tae_u2/flow
CI_SIGNOFF_U2 = $(U2) CONFIG='signoff/astoria_tae_u2.toml -j $(CI_SIGNOFF_CORES)'
ci_u2-bench := bench $(CI_SIGNOFF_U2)
ci_u2-simulations := simulations $(U2)
ci_u2-flow := flow $(U2)
ci_u2-route := repair $(U2)
ci_u2-early := early $(CI_SIGNOFF_U2)
ci_u2-equivalence := equivalence $(U2) LAYOUT_DB=$(U2_FLOW)/final.odb EQUIV_THREADS=$(CI_EQUIV_THREADS)
ci_u2-check-route := check-route $(U2)
ci_u2-scan-test := scan-test $(U2)
ci_u2-floorplan := check-floorplan-route $(U2)

CI_PARTS := model-check bench coverage mutants unit flow route early equivalence \
  gds check-route scan-test floorplan clock-report-route gray-report vt-share \
  u2-bench u2-simulations u2-flow u2-route u2-early u2-equivalence u2-check-route u2-scan-test u2-floorplan

.PHONY: ci ci-parts ci-layout ci-crossings ci-others ci-signoff-groups ci-simulations ci-u2-layout ci-u2-others \
  $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/start
	@status=0; \
	$(MAKE) --no-print-directory --keep-going --jobs=10 --output-sync=line ci-parts || status=1; \
	echo "ci: part, start and end in seconds from the start, result"; \
	start=$$(cat $(CI_LOGS)/start); \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_LOGS)/$$part.time ]; then \
	    read first last result < $(CI_LOGS)/$$part.time; \
	    printf '  %-20s %6d %6d  %s\n' $$part $$((first - start)) $$((last - start)) "$$result"; \
	  else \
	    printf '  %-20s %6s %6s  %s\n' $$part - - "not run"; status=1; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s, $$( [ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

ci-parts: ci-layout ci-crossings ci-early ci-others ci-u2-layout ci-u2-early ci-u2-others
ci-u2-layout: ci-u2-flow .WAIT ci-u2-route .WAIT ci-u2-check-route .WAIT ci-u2-scan-test .WAIT ci-u2-floorplan
ci-u2-others: ci-u2-bench .WAIT ci-u2-simulations .WAIT ci-u2-equivalence
ci-layout: ci-flow .WAIT ci-route .WAIT ci-gds .WAIT ci-check-route .WAIT ci-scan-test \
  .WAIT ci-floorplan .WAIT ci-clock-report-route
ci-crossings: ci-gray-report .WAIT ci-vt-share
ci-others: ci-signoff-groups ci-simulations .WAIT ci-equivalence
ci-signoff-groups: ci-bench .WAIT ci-coverage .WAIT ci-mutants
ci-simulations: ci-model-check .WAIT ci-unit

ci-route ci-early: ci-flow
ci-u2-route ci-u2-early: ci-u2-flow
ci-u2-equivalence ci-u2-check-route ci-u2-scan-test ci-u2-floorplan: ci-u2-route
ci-gds: ci-route
ci-equivalence ci-check-route ci-scan-test ci-floorplan ci-clock-report-route ci-gray-report ci-vt-share: \
  ci-route

# Every part runs serially inside, so that a stage's own threads are all it takes. Only the parts of
# ci-layout read the flow's stamps, which each make rewrites, and Python writes no byte code, which
# parts side by side would share. The parts that read the routed layout name it and build nothing.
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@echo "ci: $* started"
	@first=$$(date +%s); \
	PYTHONDONTWRITEBYTECODE=1 $(MAKE) --no-print-directory --jobs=1 $(ci_$*) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	echo "$$first $$(date +%s) $$( [ $$status -eq 0 ] && echo passed || echo "FAILED (exit $$status)")" \
	  > $(CI_LOGS)/$*.time; \
	if [ $$status -ne 0 ]; then \
	  echo "ci: $* FAILED (exit $$status), last lines of $(CI_LOGS)/$*.log:"; \
	  tail -n 40 $(CI_LOGS)/$*.log; \
	  exit 1; \
	fi; \
	echo "ci: $* passed in $$(( $$(date +%s) - first )) s"
