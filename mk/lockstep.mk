# ----------------------------------------------------------------------------
# lockstep.mk  Lockstep simulation of releases 1.3 and 1.1
# ----------------------------------------------------------------------------
# Both RTL releases run side by side in one testbench on the same random
# traffic, and every register of 1.3 is compared with its 1.1 counterpart in
# every clk cycle. The 1.1 modules are renamed with a prefix so that both
# designs elaborate together.

LOCKSTEP         := $(LP)/lockstep
LOCKSTEP_TOP     := alc_lockstep_tb
LOCKSTEP_PREFIX  := ref_
LOCKSTEP_OLD_DIR := $(LOCKSTEP)/ref
LOCKSTEP_OLD_RTL := $(addprefix $(LOCKSTEP_OLD_DIR)/$(LOCKSTEP_PREFIX),$(notdir $(ECO_RTL)))
LOCKSTEP_TB      := tb/alc_tb_pkg.sv tb/alc_tb_ring_driver.sv tb/alc_lockstep_tb.sv
LOCKSTEP_SCRIPTS := scripts/prefix_modules.py scripts/lockstep_registers.py mk/lockstep.mk

# Four seeds run side by side
LOCKSTEP_SEEDS  ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 250000
LOCKSTEP_PERIOD ?= 7.5

# 200 register-file entries, 4 queue entries and 129 other registers. The
# list is built from the RTL, and a shorter one fails the run.
LOCKSTEP_REGISTERS := 333

# Registers of 1.3 that have another name in 1.1
LOCKSTEP_RENAMES := $(foreach bank,0 1, \
                      $(foreach unit,u_inbound u_outbound, \
                        $(foreach register,address_q last_index_q, \
                          $(unit).g_bank[$(bank)].$(register)=$(unit).$(register)[$(bank)])) \
                      u_scratchpad.g_bank[$(bank)].pointer_q=u_scratchpad.pointer_q[$(bank)])


# ============================================================================
# Build
# ============================================================================
$(LOCKSTEP_OLD_DIR)/stamp: $(ECO_SRC)/design.json scripts/prefix_modules.py
	@rm -rf $(LOCKSTEP_OLD_DIR) && mkdir -p $(LOCKSTEP_OLD_DIR)
	@python3 scripts/prefix_modules.py --prefix $(LOCKSTEP_PREFIX) --out $(LOCKSTEP_OLD_DIR) $(ECO_RTL)
	@touch $@

# Copy of the 1.3 RTL in a work folder: $(call lockstep_copy,folder)
define lockstep_copy
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(LP_RTL) $(1)/rtl/
endef

# Register list and simulation of a work folder: $(call lockstep_build,folder)
define lockstep_build
	@python3 scripts/lockstep_registers.py \
	  --new $(addprefix $(1)/rtl/,$(notdir $(LP_RTL))) --new-top $(DESIGN) \
	  --old $(LOCKSTEP_OLD_RTL) --old-top $(LOCKSTEP_PREFIX)$(DESIGN) \
	  --new-memory alc_sram_256x32 --old-memory $(LOCKSTEP_PREFIX)alc_sram_256x32 \
	  --rename $(foreach rename,$(LOCKSTEP_RENAMES),'$(rename)') \
	  --minimum $(LOCKSTEP_REGISTERS) --out $(1)/lockstep_registers.svh
	@echo "lockstep: building $(1)"
	@$(call LOCKSTEP_SIM_BUILD,$(LOCKSTEP_TOP)) -I$(1) --Mdir $(1)/obj $(BENCH_MODELS) \
	  $(addprefix $(1)/rtl/,$(notdir $(LP_RTL))) $(LOCKSTEP_OLD_RTL) $(LOCKSTEP_TB) \
	  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# One run in the background, its exit code kept beside the log:
# $(call lockstep_start,folder,seed,cycles)
define lockstep_start
( $(1)/obj/$(LOCKSTEP_TOP) $(call LOCKSTEP_SIM_SEED,$(2)) +seed=$(2) +period_ns=$(LOCKSTEP_PERIOD) \
    +cycles=$(3) +registers=$(LOCKSTEP_REGISTERS) > $(1)/run.$(2).log 2>&1; \
  echo $$? > $(1)/run.$(2).status ) &
endef

# Last line of a run log, without the simulator's closing report
LOCKSTEP_LAST = grep -v -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1

LOCKSTEP_RUN := $(LOCKSTEP)/run
LOCKSTEP_BIN := $(LOCKSTEP_RUN)/obj/$(LOCKSTEP_TOP)

$(LOCKSTEP_BIN): $(LP_SRC)/design.json $(LOCKSTEP_OLD_DIR)/stamp $(LOCKSTEP_TB) $(LOCKSTEP_SCRIPTS)
	$(call lockstep_copy,$(LOCKSTEP_RUN))
	$(call lockstep_build,$(LOCKSTEP_RUN))

# ============================================================================
# Runs
# ============================================================================
.PHONY: lp-lockstep lp-lockstep-selftest

lp-lockstep: lp-src eco-src $(LOCKSTEP_BIN)
	@rm -f $(LOCKSTEP_RUN)/run.*
	@start=$$(date +%s); \
	for seed in $(LOCKSTEP_SEEDS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n || true; done; \
	  $(call lockstep_start,$(LOCKSTEP_RUN),$$seed,$(LOCKSTEP_CYCLES)) \
	done; \
	wait; \
	failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_RUN)/run.$$seed.log; \
	  last=$$($(call LOCKSTEP_LAST,$$log) || true); \
	  if [ "$$(cat $(LOCKSTEP_RUN)/run.$$seed.status)" = 0 ] && [ "$$last" = "LOCKSTEP PASS" ]; then \
	    echo "lockstep: seed $$seed pass, $$(sed -n 's/^lockstep: seed [0-9]*, \([0-9]*\) cycles compared.*/\1/p' $$log) cycles"; \
	  else \
	    echo "lockstep: seed $$seed FAIL ($$log)"; grep -m 12 -e '^ERROR' -e 'first difference' $$log || true; \
	    failed=1; \
	  fi; \
	done; \
	grep -e '^lockstep: [0-9]* registers' -e '^lockstep: [0-9]* of' $(LOCKSTEP_RUN)/run.$(firstword $(LOCKSTEP_SEEDS)).log || true; \
	echo "lockstep: $(words $(LOCKSTEP_SEEDS)) runs at $(LOCKSTEP_PERIOD) ns in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 0 ]; then echo "LOCKSTEP PASS"; else echo "LOCKSTEP FAIL"; exit 1; fi

# ============================================================================
# Self-test on broken copies of the 1.3 RTL
# ============================================================================
# Each copy must end in LOCKSTEP FAIL and name the register that the change
# reaches first. The gate copy drops the pass term from the enable of the
# inbound address gate, so a bank keeps its address when it passes. The hold
# copy inverts the data hold of the entries, so a written entry takes zero.
LOCKSTEP_SELFTEST := $(LOCKSTEP)/selftest
LOCKSTEP_BROKEN   := gate hold
LOCKSTEP_CHECK_CYCLES := 40000

LOCKSTEP_FILE_gate   := alc_inbound.sv
LOCKSTEP_SED_gate    := s/(\.enable +\(fill_here) \|\| pass\[bank\] (\|\| bank_read\[bank\]\))/\1 \2/
LOCKSTEP_EXPECT_gate := register u_inbound\.g_bank\[[01]\]\.address_q,

LOCKSTEP_FILE_hold   := alc_regfile.sv
LOCKSTEP_SED_hold    := s/(write_data & \{DATA_BITS\{)entry_write\}\}/\1!entry_write}}/
LOCKSTEP_EXPECT_hold := register u_datapath\.u_rf_alu[01]_[ab]\.g_entry\[[0-9]+\]\.value_q,

$(LOCKSTEP_SELFTEST)/%/obj/$(LOCKSTEP_TOP): $(LP_SRC)/design.json $(LOCKSTEP_OLD_DIR)/stamp $(LOCKSTEP_TB) $(LOCKSTEP_SCRIPTS)
	$(call lockstep_copy,$(LOCKSTEP_SELFTEST)/$*)
	@sed -i -E '$(LOCKSTEP_SED_$*)' $(LOCKSTEP_SELFTEST)/$*/rtl/$(LOCKSTEP_FILE_$*)
	@if cmp -s $(LP_SRC)/rtl/$(LOCKSTEP_FILE_$*) $(LOCKSTEP_SELFTEST)/$*/rtl/$(LOCKSTEP_FILE_$*); then \
	  echo "lockstep-selftest: the $* change does not apply to $(LOCKSTEP_FILE_$*)"; exit 1; fi
	@diff $(LP_SRC)/rtl/$(LOCKSTEP_FILE_$*) $(LOCKSTEP_SELFTEST)/$*/rtl/$(LOCKSTEP_FILE_$*) \
	  | sed -n 's/^> *//p' | sed 's/^/lockstep-selftest: $* copy: /' || true
	$(call lockstep_build,$(LOCKSTEP_SELFTEST)/$*)

# Verdict of one broken copy: $(call lockstep_verdict,copy)
define lockstep_verdict
log=$(LOCKSTEP_SELFTEST)/$(1)/run.1.log; \
last=$$($(call LOCKSTEP_LAST,$$log) || true); \
first=$$(grep -m 1 'first difference' $$log || true); \
if [ "$$last" != "LOCKSTEP FAIL" ]; then \
  echo "lockstep-selftest: the $(1) copy did not fail ($$log)"; failed=1; \
elif ! grep -q -E '$(LOCKSTEP_EXPECT_$(1))' <<< "$$first"; then \
  echo "lockstep-selftest: the $(1) copy failed elsewhere: $${first#lockstep: }"; failed=1; \
else \
  echo "lockstep-selftest: $(1) copy, $${first#lockstep: }"; \
fi;
endef

lp-lockstep-selftest: lp-src eco-src $(foreach broken,$(LOCKSTEP_BROKEN),$(LOCKSTEP_SELFTEST)/$(broken)/obj/$(LOCKSTEP_TOP))
	@rm -f $(LOCKSTEP_SELFTEST)/*/run.*
	@$(foreach broken,$(LOCKSTEP_BROKEN),$(call lockstep_start,$(LOCKSTEP_SELFTEST)/$(broken),1,$(LOCKSTEP_CHECK_CYCLES))) \
	wait; \
	failed=0; \
	$(foreach broken,$(LOCKSTEP_BROKEN),$(call lockstep_verdict,$(broken))) \
	if [ $$failed = 0 ]; then echo "lockstep-selftest: the lockstep fails on every broken copy"; else exit 1; fi
