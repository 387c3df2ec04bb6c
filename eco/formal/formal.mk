# ECO 1: unbounded proof of the register block's event counters on the patched RTL
ECO1_FORMAL := build/$(ECO1)/formal

# the pdr task proves the same assertions in about 24 minutes, so it runs only when it is asked for
# (ECO1_PROOF_TASKS="kind pdr")
ECO1_PROOF_TASKS ?= kind
ECO1_COVER_TASKS := cover
ECO1_PROOF_JOBS ?= 3

# $(call eco1_prove,RUN_DIR,RTL_DIR) runs every task on the RTL in RTL_DIR and leaves the log, the exit status,
# the status table and the verdicts in RUN_DIR
define eco1_prove
mkdir -p $(1)
start=$$(date +%s); \
  ECO1_FORMAL_RTL=$(2) sby -f -j $(ECO1_PROOF_JOBS) --prefix $(1)/counters eco/formal/counters.sby \
  $(ECO1_PROOF_TASKS) $(ECO1_COVER_TASKS) > $(1)/sby.log 2>&1; \
  echo "$$?" > $(1)/sby_exit; \
  echo "sby exit status $$(cat $(1)/sby_exit) after $$(( $$(date +%s) - start )) s"
grep -h "DONE\|Elapsed clock" $(1)/sby.log || true
sby --statusfmt csv --latest $(1)/counters_$(firstword $(ECO1_PROOF_TASKS)) > $(1)/status.csv 2>> $(1)/sby.log || true
$(PYTHON) eco/formal/proof_status.py $(1)/status.csv $(addprefix --task ,$(ECO1_PROOF_TASKS)) \
  $(addprefix --cover ,$(ECO1_COVER_TASKS)) > $(1)/verdicts.txt; \
  echo "$$?" > $(1)/verdicts_exit; \
  grep "^task\|^ERROR" $(1)/verdicts.txt || true
endef

.PHONY: eco1-proof
eco1-proof: $(ECO1_SRC)/applied
	rm -rf $(ECO1_FORMAL)/proof
	$(call eco1_prove,$(ECO1_FORMAL)/proof,$(ECO1_SRC)/rtl)
	@[ "$$(cat $(ECO1_FORMAL)/proof/sby_exit)" = 0 ] && [ "$$(cat $(ECO1_FORMAL)/proof/verdicts_exit)" = 0 ] || \
	  { echo "eco1-proof: not every counter property is proven (see $(ECO1_FORMAL)/proof/verdicts.txt)"; exit 1; }
	@echo "eco1-proof: every counter property proven in $(ECO1_PROOF_TASKS), every cover reached"

# the same proof on a copy whose parity counter no longer stops at 2^32 - 1 must fail on that property alone
ECO1_REJECTS := $(ECO1_FORMAL)/rejects

.PHONY: eco1-proof-rejects
eco1-proof-rejects: $(ECO1_SRC)/applied
	rm -rf $(ECO1_REJECTS)
	mkdir -p $(ECO1_REJECTS)/rtl
	cp $(ECO1_SRC)/rtl/*.sv $(ECO1_REJECTS)/rtl/
	sed 's/parity_error && !parity_saturated/parity_error/' $(ECO1_SRC)/rtl/hn_csr.sv > $(ECO1_REJECTS)/rtl/hn_csr.sv
	@[ "$$(diff $(ECO1_SRC)/rtl/hn_csr.sv $(ECO1_REJECTS)/rtl/hn_csr.sv | grep -c '^>')" = 1 ] || \
	  { echo "eco1-proof-rejects: the parity counter's saturation term was not found"; exit 1; }
	$(call eco1_prove,$(ECO1_REJECTS),$(ECO1_REJECTS)/rtl)
	@ok=yes; \
	  [ "$$(cat $(ECO1_REJECTS)/sby_exit)" = 2 ] && [ "$$(cat $(ECO1_REJECTS)/verdicts_exit)" = 1 ] || ok=; \
	  [ "$$(grep -c ' FAIL, trace ' $(ECO1_REJECTS)/verdicts.txt)" = $(words $(ECO1_PROOF_TASKS)) ] || ok=; \
	  for task in $(ECO1_PROOF_TASKS); do \
	    grep -q "^task $$task: u_parity.saturates FAIL, trace " $(ECO1_REJECTS)/verdicts.txt || ok=; \
	  done; \
	  [ -n "$$ok" ] || \
	  { echo "eco1-proof-rejects: the proof did not fail on the parity counter's saturation alone"; exit 1; }
	@echo "eco1-proof-rejects: the proof fails on u_parity.saturates in $(ECO1_PROOF_TASKS), as it must"
