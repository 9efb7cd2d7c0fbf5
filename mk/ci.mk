# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------

CI_OUT      := $(BUILD)/ci
CI_STEPS    := model function eco-function gpl equivalence early dense-gpl lp-function lp-gpl fast-function fast-gpl \
               sp512-function sp512-gpl fastb-gpl tall-gpl compact-gpl filled eco4-function eco4-gpl
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-eco-function ci-gpl ci-equivalence ci-early ci-dense-gpl ci-lp-function ci-lp-gpl \
        ci-fast-function ci-fast-gpl ci-sp512-function ci-sp512-gpl ci-fastb-gpl ci-tall-gpl ci-compact-gpl ci-filled \
        ci-eco4-function ci-eco4-gpl

# Each step logs to its own file. The last line counts the steps.
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; tail -n 40 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model and freshness of the committed vectors
ci-model: model-test

# Testbench on the RTL, from the sign-off command
ci-function:
	signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) -j 8 --out $(BUILD)/signoff/ci-function

# Patched testbench on the patched RTL of release 1.1
ci-eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci-eco-function

# Flow through global placement, with the floorplan and scan targets
ci-gpl: gpl check-gpl

# Global-placement netlist against the RTL
ci-equivalence: equiv-gpl

# Constraints of every mode and corner, each level on its global placement,
# EARLY_PARALLEL levels at a time with a log each. A run times its six modes
# and corners side by side, so two levels keep the machine busy. The
# placements are brought up to date first and then taken as they are, so
# that no two makes build the same one.
EARLY_PARALLEL ?= 2
EARLY_LOGS     := $(CI_OUT)/early
EARLY_SKIP      = $(addprefix -o ,$(sort $(EARLY_PLACEMENTS)))

ci-early:
	@$(MAKE) --no-print-directory -j1 $(sort $(EARLY_PLACEMENTS))
	@rm -rf $(EARLY_LOGS) && mkdir -p $(EARLY_LOGS)
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(EARLY_TARGETS) | xargs -P $(EARLY_PARALLEL) -I{} sh -c \
	  'begin=$$(date +%s); $(MAKE) --no-print-directory -j1 $(EARLY_SKIP) {} > $(EARLY_LOGS)/{}.log 2>&1 || touch $(EARLY_LOGS)/{}.failed; \
	   verdict=$$(sed -n "s/^\(SIGNOFF [A-Z]* [^ ]*\).*/\1/p" $(EARLY_LOGS)/{}.log | tail -n 1); \
	   echo "ci-early: {}: $${verdict:-no verdict} in $$(( $$(date +%s) - begin )) s" > $(EARLY_LOGS)/{}.verdict; \
	   test ! -f $(EARLY_LOGS)/{}.failed' || status=1; \
	for target in $(EARLY_TARGETS); do \
	  test ! -f $(EARLY_LOGS)/$$target.failed || cat $(EARLY_LOGS)/$$target.log; \
	done; \
	cat $(foreach target,$(EARLY_TARGETS),$(EARLY_LOGS)/$(target).verdict); \
	echo "ci-early: $(words $(EARLY_TARGETS)) levels, $(EARLY_PARALLEL) at a time, in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Dense derivative through global placement, with its floorplan and scan
# targets
ci-dense-gpl: dense-gpl dense-check-gpl

# Testbench on the RTL of the low-power level, and its lockstep run against
# the RTL of release 1.1
ci-lp-function: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci-lp-function
	$(MAKE) --no-print-directory lp-lockstep

# Low-power level through global placement, with its floorplan and scan
# targets
ci-lp-gpl: lp-gpl lp-check-gpl

# Testbench of the 160 MHz level at 6.25 ns, and its lockstep against the RTL
# of release 1.1 at that period
ci-fast-function: fast-src
	signoff run $(FAST_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci-fast-function
	$(MAKE) --no-print-directory fast-lockstep

# 160 MHz level through global placement, with its floorplan and scan targets
ci-fast-gpl: fast-gpl fast-check-gpl

# Testbench of the scratchpad derivative on its RTL, the new tests and the
# fill figure among them
ci-sp512-function: sp512-src
	signoff run $(SP512_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci-sp512-function

# Scratchpad derivative through global placement, with its floorplan and
# scan targets
ci-sp512-gpl: sp512-gpl sp512-check-gpl

# Power revision of the 160 MHz level through global placement, with its
# floorplan and scan targets; its RTL and testbench are those of the 160 MHz
# level above
ci-fastb-gpl: fastb-gpl fastb-check-gpl

# Tall outline through global placement, with its floorplan and scan
# targets, pin sides and die aspect among them
ci-tall-gpl: tall-gpl tall-check-gpl

# Compact outline through global placement, with its floorplan and scan
# targets, pin sides and die aspect among them
ci-compact-gpl: compact-gpl compact-check-gpl

# Compact outline routed and filled, with the kit's density figures of the
# filled GDS and the frozen comparison against the routed database
ci-filled: filled-density filled-check-frozen filled-frozen-selftest

# Patched testbench of the settled ring-reset level on its RTL, from the
# sign-off command, and both checkers on the RTLs of releases 2.1 and 2.2
ci-eco4-function: eco4-src
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci-eco4-function
	$(MAKE) --no-print-directory eco4-bench

# Settled ring-reset layout through global placement, with its floorplan and
# scan targets
ci-eco4-gpl: eco4-layout-gpl eco4-layout-check-gpl
