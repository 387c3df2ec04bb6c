# Netlist checks in Poppy (poppy sim, four states, zero delay).
#   make scan-sim-hn_slice, scan-sim-erciyes_hn    shift through every chain, against the chains traced in the netlist
#   make xprop                                     control outputs known after each reset, RTL and netlists
#   make mbist-netlist                             memory test through the TAP on the whole block, clean and with a
#                                                  fault in each of the 24 macros in turn
#   make mbist-final                               the same on both final netlists, which must exist
#   make netlist-checks                            all of these, then each on its bad input
#   make scan-sim-broken, xprop-broken, mbist-broken    a bad input each; they pass only when the check fails
#   make assert-rejects                            the RTL assertions on directed bad inputs (tests/cases/asserts)
# SLICE_NETLIST and TOP_NETLIST choose the netlists: the final ones once they exist, else the placed ones.
# TOP_DESIGN names the top's design description for its RTL runs, CHECKS_DIR the results folder.

SIM_THREADS ?= 4
SIM := poppy sim --threads $(SIM_THREADS)
CHECKS_DIR ?= build/checks

SLICE_NETLIST ?= $(firstword $(wildcard build/hn_slice/final/hn_slice.v) build/hn_slice/place/hn_slice.v)
TOP_NETLIST ?= $(firstword $(wildcard build/erciyes_hn/final/erciyes_hn.v) build/erciyes_hn/place/erciyes_hn.v)
TOP_DESIGN ?= design.json

# cell models come from the Liberty functions; the clock gate and the macros have models of their own
SIM_CLOCK_GATE := tests/models/ICGx1_ASAP7_75t_R.v
SIM_MACROS := models/fakeram_256x64.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v
SIM_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
SIM_GATE_MODELS := $(SIM_CELLS) $(SIM_CLOCK_GATE) $(SIM_MACROS)
SIM_GATE := -nospecify $(SIM_GATE_MODELS)
sim_rtl = $(SIM_CLOCK_GATE) $(SIM_MACROS) $(call design_files,$(1))
sim_models_of = $(foreach model,$(SIM_GATE_MODELS),--models $(model))

# the models cover the cells of the chosen netlists, so a change of netlist remakes them
$(call content_stamp,$(CHECKS_DIR)/cells/netlists.sum,$(SLICE_NETLIST) $(TOP_NETLIST))

$(SIM_CELLS): scripts/cell_models.py $(CHECKS_DIR)/cells/netlists.sum
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@ $(foreach lib,$(ASAP7_SS_LIBS),--lib $(lib)) \
	  $(foreach netlist,$(SLICE_NETLIST) $(TOP_NETLIST),--netlist $(netlist)) \
	  --skip ICGx1_ASAP7_75t_R $(foreach macro,$(SIM_MACROS),--skip $(basename $(notdir $(macro))))

# every check runs, whatever an earlier one gave; the logs stay in build/checks/logs
NETLIST_CHECKS := scan-sim-hn_slice scan-sim-erciyes_hn xprop mbist-netlist scan-sim-broken xprop-broken mbist-broken

.PHONY: netlist-checks $(NETLIST_CHECKS)
netlist-checks: $(SIM_CELLS)
	@mkdir -p $(CHECKS_DIR)/logs
	@failed=""; \
	for name in $(NETLIST_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$name > $(CHECKS_DIR)/logs/$$name.log 2>&1; then result=pass; \
	  else result=FAIL; failed="$$failed $$name"; fi; \
	  printf '%-20s %-5s %4s s\n' $$name $$result $$(( $$(date +%s) - start )); \
	done; \
	[ -z "$$failed" ] || { echo "netlist-checks: failed:$$failed (logs in $(CHECKS_DIR)/logs)"; exit 1; }

# scan shift: trace, shift for the longest chain and 256 more, compare; $(1) level, $(2) netlists, $(3) folder
scan_chain_count_hn_slice := 4
scan_chain_count_erciyes_hn := 20

define scan_sim
mkdir -p $(3); \
echo "scan shift of $(1) in $(2)"; \
$(PYTHON) scripts/scan_chains.py $(1) $(3)/chains.txt $(foreach netlist,$(2),--netlist $(netlist)) \
  $(sim_models_of) > $(3)/trace.log 2>&1; traced=$$?; \
grep -v '^scan_chains: chain [0-9]*,' $(3)/trace.log; \
cycles=$$(awk '$$2 > longest { longest = $$2 } END { print longest + 256 }' $(3)/chains.txt); \
start=$$(date +%s); \
$(SIM) --top $(1)_scan_tb $(SIM_GATE) $(2) tests/scan/scan_shift_check.sv tests/scan/$(1)_scan_tb.sv \
  +cycles=$$cycles > $(3)/sim.log 2>&1; simulated=$$?; \
echo "simulation: $$cycles shift cycles, $$(( $$(date +%s) - start )) s, exit $$simulated"; \
$(PYTHON) scripts/scan_compare.py $(3)/chains.txt $(3)/sim.log $(scan_chain_count_$(1)) > $(3)/result.txt; compared=$$?; \
cat $(3)/result.txt; \
[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && [ $$compared -eq 0 ]
endef

scan-sim-hn_slice: $(SIM_CELLS)
	@$(call scan_sim,hn_slice,$(SLICE_NETLIST),$(CHECKS_DIR)/scan-hn_slice)

scan-sim-erciyes_hn: $(SIM_CELLS)
	@$(call scan_sim,erciyes_hn,$(SLICE_NETLIST) $(TOP_NETLIST),$(CHECKS_DIR)/scan-erciyes_hn)

# bad input: slice chain 2 cut in the middle; only that chain may fail
scan-sim-broken: $(SIM_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan-broken
	$(PYTHON) scripts/break_scan_chain.py hn_slice $(SLICE_NETLIST) $(CHECKS_DIR)/scan-broken/hn_slice.v 2 \
	  $(sim_models_of)
	@if ( $(call scan_sim,hn_slice,$(CHECKS_DIR)/scan-broken/hn_slice.v,$(CHECKS_DIR)/scan-broken) ); then \
	  echo "scan-sim-broken: FAIL the check passed with a cut chain"; exit 1; fi
	@failing=$$(awk '$$1 ~ /^[0-9]+$$/ && / FAIL / { print $$1 }' $(CHECKS_DIR)/scan-broken/result.txt | xargs); \
	[ "$$failing" = "2" ] || { echo "scan-sim-broken: FAIL chains '$$failing' failed, expected chain 2 alone"; exit 1; }
	@echo "scan-sim-broken: the check fails on the cut chain 2 and on no other, as it must"

# unknowns after reset; $(1) run name, $(2) testbench, $(3) design and model files, $(4) plusargs, $(5) folder
define xprop_run
start=$$(date +%s); \
$(SIM) --top $(2) $(3) tests/xprop/$(2).sv $(4) > $(5)/$(1).log 2>&1; code=$$?; \
result=$$(grep -h -m1 -o 'XPROP PASS.*\|XPROP FAIL [0-9]* of.*' $(5)/$(1).log); \
if [ $$code -eq 0 ] && grep -q '^XPROP PASS' $(5)/$(1).log; then verdict=pass; else verdict=FAIL; \
  failed=$$((failed + 1)); grep -h -m3 'XPROP FAIL\|rror' $(5)/$(1).log | sed 's/^/    /'; fi; \
printf '%-30s %-5s %4s s  %s\n' $(1) $$verdict $$(( $$(date +%s) - start )) "$${result:-no verdict (exit $$code)}"
endef

xprop_slice_rtl = $(call sim_rtl,designs/hn_slice.json)
xprop_top_rtl = $(call sim_rtl,$(TOP_DESIGN))
xprop_top_gate = $(SIM_GATE) $(SLICE_NETLIST) $(TOP_NETLIST)

xprop: $(SIM_CELLS)
	@mkdir -p $(CHECKS_DIR)/xprop
	@echo "unknowns after reset, netlists $(SLICE_NETLIST) $(TOP_NETLIST)"
	@failed=0; \
	$(call xprop_run,hn_slice-rtl,hn_slice_xprop_tb,$(xprop_slice_rtl),,$(CHECKS_DIR)/xprop); \
	$(call xprop_run,hn_slice-netlist,hn_slice_xprop_tb,$(SIM_GATE) $(SLICE_NETLIST),,$(CHECKS_DIR)/xprop); \
	$(call xprop_run,erciyes_hn-rtl-together,erciyes_hn_xprop_tb,$(xprop_top_rtl),+power_up=together,$(CHECKS_DIR)/xprop); \
	$(call xprop_run,erciyes_hn-netlist-together,erciyes_hn_xprop_tb,$(xprop_top_gate),+power_up=together,$(CHECKS_DIR)/xprop); \
	$(call xprop_run,erciyes_hn-rtl-core_first,erciyes_hn_xprop_tb,$(xprop_top_rtl),+power_up=core_first,$(CHECKS_DIR)/xprop); \
	$(call xprop_run,erciyes_hn-netlist-core_first,erciyes_hn_xprop_tb,$(xprop_top_gate),+power_up=core_first,$(CHECKS_DIR)/xprop); \
	echo "xprop: $$failed of 6 runs failed"; [ $$failed -eq 0 ]

# bad inputs: the slice's memory test fail flop without its reset (RTL), the TAP's TDO flop without its reset (netlist)
xprop-broken: $(SIM_CELLS)
	@mkdir -p $(CHECKS_DIR)/xprop-broken
	sed '/if (!rst_n) begin/,/end else/{/fail <= 1.b0;/d}' rtl/hn_sbist.sv > $(CHECKS_DIR)/xprop-broken/hn_sbist.sv
	@[ "$$(diff rtl/hn_sbist.sv $(CHECKS_DIR)/xprop-broken/hn_sbist.sv | grep -c '^<')" = 1 ] || \
	  { echo "xprop-broken: the edit of hn_sbist.sv did not remove exactly one line"; exit 1; }
	$(PYTHON) scripts/tie_pin.py $(TOP_NETLIST) $(CHECKS_DIR)/xprop-broken/erciyes_hn.v u_tap.jtag_tdo RESETN "1'b1"
	@failed=0; \
	$(call xprop_run,hn_slice-rtl-sbist_fail,hn_slice_xprop_tb,$(filter-out rtl/hn_sbist.sv,$(xprop_slice_rtl)) \
	  $(CHECKS_DIR)/xprop-broken/hn_sbist.sv,,$(CHECKS_DIR)/xprop-broken); \
	$(call xprop_run,erciyes_hn-netlist-tdo,erciyes_hn_xprop_tb,$(SIM_GATE) $(SLICE_NETLIST) \
	  $(CHECKS_DIR)/xprop-broken/erciyes_hn.v,+power_up=together,$(CHECKS_DIR)/xprop-broken); \
	[ $$failed -eq 2 ] || { echo "xprop-broken: FAIL $$failed of 2 bad inputs were caught"; exit 1; }
	@grep -q 'bist_fail is x' $(CHECKS_DIR)/xprop-broken/hn_slice-rtl-sbist_fail.log && \
	  grep -q 'jtag_tdo is x' $(CHECKS_DIR)/xprop-broken/erciyes_hn-netlist-tdo.log || \
	  { echo "xprop-broken: FAIL the runs failed, but not on the flops without reset"; exit 1; }
	@echo "xprop-broken: both flops without reset show as unknown outputs, as they must"

# memory test through the TAP; $(1) run name, $(2) netlist of the top, $(3) plusargs, $(4) folder
define mbist_run
start=$$(date +%s); \
$(SIM) --top erciyes_hn_mbist_tb $(SIM_GATE) $(SLICE_NETLIST) $(2) $(4)/mbist_probe.sv \
  tests/mbist/erciyes_hn_mbist_tb.sv $(3) < /dev/null > $(4)/$(1).log 2>&1; code=$$?; \
result=$$(grep -h -m1 '^MBIST status' $(4)/$(1).log); \
if [ $$code -eq 0 ] && grep -q '^MBIST PASS' $(4)/$(1).log; then verdict=pass; else verdict=FAIL; \
  failed=$$((failed + 1)); grep -h -m3 'MBIST FAIL' $(4)/$(1).log | sed 's/^/    /'; fi; \
runs=$$((runs + 1)); \
printf '%-28s %-5s %4s s  %s\n' $(1) $$verdict $$(( $$(date +%s) - start )) "$${result:-no status (exit $$code)}"
endef

# one run with every macro good, one a macro with its fault (tests/mbist/faults.txt names the fail bits that each
# must set, and no other), and single reads after the tester pattern's wait, the least wait and a shorter one
MBIST_FAULTS := tests/mbist/faults.txt
MBIST_PATTERN_IDLE_TCK := 200
# the least wait that sees done, and one that must not (interface document, Memory test)
MBIST_LEAST_IDLE_TCK := 152
MBIST_SHORT_IDLE_TCK := 150

mbist-netlist: $(SIM_CELLS) scripts/mbist_probe.py $(MBIST_FAULTS)
	@mkdir -p $(CHECKS_DIR)/mbist
	@$(PYTHON) scripts/mbist_probe.py $(TOP_NETLIST) $(SLICE_NETLIST) $(CHECKS_DIR)/mbist/mbist_probe.sv
	@echo "memory test through the TAP, netlists $(SLICE_NETLIST) $(TOP_NETLIST)"
	@failed=0; runs=0; \
	$(call mbist_run,clean,$(TOP_NETLIST),,$(CHECKS_DIR)/mbist); \
	grep -h '^MBIST test time\|^MBIST pattern' $(CHECKS_DIR)/mbist/clean.log | sed 's/^/    /'; \
	while read run macro bits; do \
	  case "$$run" in '#'* | '') continue ;; esac; \
	  $(call mbist_run,$$run,$(TOP_NETLIST),"+fault=$$macro" +expect_fail=$$bits,$(CHECKS_DIR)/mbist); \
	done < $(MBIST_FAULTS); \
	$(call mbist_run,pattern,$(TOP_NETLIST),+idle_tck=$(MBIST_PATTERN_IDLE_TCK),$(CHECKS_DIR)/mbist); \
	grep -h '^MBIST test time\|^MBIST pattern' $(CHECKS_DIR)/mbist/pattern.log | sed 's/^/    /'; \
	$(call mbist_run,pattern-least,$(TOP_NETLIST),+idle_tck=$(MBIST_LEAST_IDLE_TCK),$(CHECKS_DIR)/mbist); \
	before=$$failed; \
	$(call mbist_run,pattern-short,$(TOP_NETLIST),+idle_tck=$(MBIST_SHORT_IDLE_TCK),$(CHECKS_DIR)/mbist); \
	if [ $$failed -eq $$((before + 1)) ] && grep -q 'did not finish' $(CHECKS_DIR)/mbist/pattern-short.log && \
	  ! grep -q 'before done' $(CHECKS_DIR)/mbist/pattern-short.log; then \
	  failed=$$before; echo "    pattern-short reads no done after $(MBIST_SHORT_IDLE_TCK) TCK, as it must"; \
	else failed=$$((before + 1)); echo "    pattern-short: FAIL the status did not stay clear after $(MBIST_SHORT_IDLE_TCK) TCK"; fi; \
	[ $$runs -eq 28 ] || { echo "mbist-netlist: $$runs runs, expected 28"; failed=$$((failed + 1)); }; \
	echo "mbist-netlist: $$failed of $$runs runs failed"; [ $$failed -eq 0 ]

# the release run: both final routed netlists, or a failure; FINAL_BUILD may name another checkout's build folder
FINAL_BUILD ?= build
.PHONY: mbist-final
mbist-final:
	@for netlist in $(FINAL_BUILD)/hn_slice/final/hn_slice.v $(FINAL_BUILD)/erciyes_hn/final/erciyes_hn.v; do \
	  test -s $$netlist || { echo "mbist-final: no final netlist $$netlist"; exit 1; }; done
	$(MAKE) --no-print-directory mbist-netlist SLICE_NETLIST=$(FINAL_BUILD)/hn_slice/final/hn_slice.v \
	  TOP_NETLIST=$(FINAL_BUILD)/erciyes_hn/final/erciyes_hn.v

# bad input: the fail flop of die-to-die engine 4 can never be set
mbist-broken: $(SIM_CELLS) scripts/mbist_probe.py
	@mkdir -p $(CHECKS_DIR)/mbist-broken
	$(PYTHON) scripts/tie_pin.py $(TOP_NETLIST) $(CHECKS_DIR)/mbist-broken/erciyes_hn.v 'u_mbist.fail[4]' D "1'b0"
	@$(PYTHON) scripts/mbist_probe.py $(CHECKS_DIR)/mbist-broken/erciyes_hn.v $(SLICE_NETLIST) \
	  $(CHECKS_DIR)/mbist-broken/mbist_probe.sv
	@failed=0; runs=0; \
	$(call mbist_run,d2d-in-lo,$(CHECKS_DIR)/mbist-broken/erciyes_hn.v,+fault=u_d2d_in.u_rf_lo.u_rf +expect_fail=10,$(CHECKS_DIR)/mbist-broken); \
	[ $$failed -eq 1 ] || { echo "mbist-broken: FAIL the check passed with a stuck fail bit"; exit 1; }
	@grep -q 'reads 001 when done, expected 043' $(CHECKS_DIR)/mbist-broken/d2d-in-lo.log || \
	  { echo "mbist-broken: FAIL the run failed, but not on the stuck fail bit"; exit 1; }
	@echo "mbist-broken: the stuck fail bit shows in the status, as it must"

# RTL assertions on directed inputs, each unit from an all-ones start (poppy's two-state part).
# A before_reset case gives the unit a bad input ahead of its reset and must pass; every other case gives one bad
# input after reset and must fail exactly one assertion, the one whose text is named below. A copy of each unit
# whose checks are armed from the start must then fail its before_reset case before the reset is released.
ASSERT_DIR := $(CHECKS_DIR)/asserts
ASSERT_UNITS := hn_egr hn_merge hn_queue hn_clp
ASSERT_CASES := hn_egr:before_reset hn_egr:free_one hn_egr:free_two hn_merge:before_reset hn_merge:no_permit \
  hn_merge:no_room hn_queue:before_reset hn_queue:head_index hn_clp:before_reset hn_clp:tail_index

assert_files_hn_egr := rtl/hn_pkg.sv rtl/hn_clkgate.sv rtl/hn_first.sv
assert_files_hn_merge := rtl/hn_pkg.sv rtl/hn_clkgate.sv rtl/hn_queue.sv
assert_files_hn_queue := rtl/hn_clkgate.sv
assert_files_hn_clp := rtl/hn_pkg.sv rtl/hn_first.sv
assert_start_hn_merge := hn_merge hn_queue

assert_text_free_one := || free_any);
assert_text_free_two := || (free_more && free_low != free_high));
assert_text_no_permit := || permit_last);
assert_text_no_room := || count != 2
assert_text_tail_index := (append_idx) < DEPTH);
assert_text_head_index := (rd_ptr) < DEPTH);

# $(1) unit, $(2) case, $(3) the unit's source, $(4) log; sets code, fired, place, first and released
define assert_sim
$(SIM) --top $(1)_assert_tb --two-state=1 $(foreach module,$(or $(assert_start_$(1)),$(1)),--two-state-module $(module)) \
  $(SIM_CLOCK_GATE) $(assert_files_$(1)) $(3) tests/cases/asserts/$(1)_assert_tb.sv +case=$(2) > $(4) 2>&1; code=$$?; \
fired=$$(grep -c '\[ProcAssertFail\]' $(4)); \
place=$$(grep -o -m1 '[^ ]*\.sv:[0-9]*: \[ProcAssertFail\]' $(4) | cut -d: -f1,2); \
first=$$(grep -A1 -m1 '\[ProcAssertFail\]' $(4) | grep -o 'Time: [0-9]*' | cut -d' ' -f2); \
released=$$(grep -o -m1 'reset released at [0-9]*' $(4) | cut -d' ' -f4)
endef

# $(1) unit, $(2) case
define assert_case
$(call assert_sim,$(1),$(2),rtl/$(1).sv,$(ASSERT_DIR)/$(1)-$(2).log); \
if [ $(2) = before_reset ]; then expected=none; \
else expected=rtl/$(1).sv:$$(grep -n -F '$(assert_text_$(2))' rtl/$(1).sv | cut -d: -f1); fi; \
if [ $(2) = before_reset ] && [ $$code -eq 0 ] && [ $$fired -eq 0 ]; then verdict=pass; \
elif [ $(2) != before_reset ] && [ $$code -eq 1 ] && [ $$fired -eq 1 ] && [ "$$place" = "$$expected" ]; then verdict=pass; \
else verdict=FAIL; failed=$$((failed + 1)); fi; \
grep -q '^CASE $(2) END' $(ASSERT_DIR)/$(1)-$(2).log || { verdict=FAIL; failed=$$((failed + 1)); }; \
printf '%-24s %-5s exit %s, %s fired, at %s, expected %s\n' $(1):$(2) $$verdict $$code $$fired "$${place:-none}" $$expected
endef

# $(1) unit: its checks armed from the start
define assert_armed
sed "s/initial reset_seen = 1'b0;/initial reset_seen = 1'b1;/" rtl/$(1).sv > $(ASSERT_DIR)/armed/$(1).sv; \
if [ "$$(diff rtl/$(1).sv $(ASSERT_DIR)/armed/$(1).sv | grep -c '^<')" != 1 ]; then \
  echo "$(1): the edit did not change exactly one line"; failed=$$((failed + 1)); else \
$(call assert_sim,$(1),before_reset,$(ASSERT_DIR)/armed/$(1).sv,$(ASSERT_DIR)/armed/$(1).log); \
if [ $$code -ne 0 ] && [ $$fired -ge 1 ] && [ -n "$$first" ] && [ -n "$$released" ] && [ $$first -lt $$released ]; then \
  verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
printf '%-24s %-5s armed from the start: exit %s, %s fired, first at %s, reset released at %s\n' \
  $(1):before_reset $$verdict $$code $$fired "$${first:-none}" "$${released:-none}"; fi
endef

.PHONY: assert-rejects
assert-rejects:
	@mkdir -p $(ASSERT_DIR)/armed
	@failed=0; \
	$(foreach item,$(ASSERT_CASES),$(call assert_case,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))));) \
	$(foreach unit,$(ASSERT_UNITS),$(call assert_armed,$(unit));) \
	echo "assert-rejects: $$failed of $(words $(ASSERT_CASES) $(ASSERT_UNITS)) cases failed (logs in $(ASSERT_DIR))"; \
	[ $$failed -eq 0 ]
