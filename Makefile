# the level: riser_prx (release 1.0, one lane), its derivative riser_prx32 (two lanes),
# the functional ECO riser_prx32_eco1 on riser_prx32's layout, or the functional ECOs
# riser_prx_eco1 on riser_prx's layout and riser_prx32_eco2 on riser_prx32_eco1's
DESIGN ?= riser_prx
LEVELS = riser_prx riser_prx32 riser_prx32_eco1 riser_prx_eco1 riser_prx32_eco2
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN must be one of $(LEVELS))
endif
# An ECO level keeps its base's top cell, which its settings put into DESIGN.
LEVEL := $(DESIGN)
include $(if $(filter riser_prx,$(DESIGN)),flow/config.mk,flow/$(DESIGN).mk)
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/eco.mk
-include tools/sim.mk

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_OUT = build/checks/$(LEVEL)
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
CASES = workload peak_spread one_emitter tracking traffic regs_errors agc reacquire reuse replace_adjacent bpsk_sides $(LEVEL_CASES)

.DEFAULT_GOAL := help

help:
	@echo "DESIGN=riser_prx (default, release 1.0), DESIGN=riser_prx32 (two lanes), DESIGN=riser_prx32_eco1"
	@echo "(the functional ECO on riser_prx32's layout), DESIGN=riser_prx_eco1 (the core reset ECO on"
	@echo "riser_prx's layout) or DESIGN=riser_prx32_eco2 (both ECOs on riser_prx32_eco1's layout) picks the level"
	@echo "make cases      regenerate the level's bench cases from the reference model"
	@echo "make model      model self-test and a check of every committed case of the level"
	@echo "make bench      sign-off's lock, design and bench checks"
	@echo "make bench-160  sign-off's design and bench checks at a 6.25 ns clk_core on the cases made for it"
	@echo "                (make cases-160 regenerates them)"
	@echo "make mutants    sign-off's mutant check"
	@echo "make host-check the host unit bench at 7.142 and 6.25 ns, at riser_prx and riser_prx_eco1 (host-check-broken)"
	@echo "make reset-race-check   the reset race of the fixed host side, and a fabric reset after a core reset,"
	@echo "                at riser_prx_eco1 (reset-race-check-broken)"
	@echo "make symbol-room-check  the late stamp's symbol room in result_mux, at riser_prx32_eco2"
	@echo "                (symbol-room-check-broken)"
	@echo "make mux-cosim-check    riser_prx32_eco2's result_mux against the admission rule as first written,"
	@echo "                by random co-simulation (mux-cosim-check-broken)"
	@echo "make synth | place | cts | route | final | eco | picture"
	@echo "make functional_eco    the ECO level's stage on the base level's released layout"
	@echo "make abstract-compare  the ECO level's abstract against the base level's (abstract-compare-broken)"
	@echo "make check-floorplan   floorplan and scan targets on the placed design (check-floorplan-broken)"
	@echo "make worst-paths       worst setup and hold paths of the final layout, by unit"
	@echo "make early      sign-off's early check on the placed design"
	@echo "make equiv      equivalence of the placed netlist with the RTL"
	@echo "make views      the hand-off views in build/LEVEL/views, checked (views-check, views-check-broken)"
	@echo "make views-compare     timing models against the block's own timing"
	@echo "make fill-timing       slack of the final layout with the GDS fill counted"
	@echo "make density    the kit's density rules on the filled GDS"
	@echo "make ci         what CI runs, every level side by side (one level: ci-level)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off (one level: signoff-level;"
	@echo "                SIGNOFF_FLAGS=--record renews runs/signoff.csv)"
	@echo "make release    every layout and its views, built where missing, then sign-off's release bars"
	@echo "                (one level: release-level)"

# reference model
MODEL_DIR ?= model

cases: $(LEVEL_SOURCES)
	python3 $(MODEL_DIR)/make_cases.py --lanes $(LANES) --out $(CASE_DIR)
	rm -rf $(MODEL_DIR)/__pycache__

model: $(LEVEL_SOURCES)
	python3 $(MODEL_DIR)/selftest.py
	for name in $(CASES); do python3 $(MODEL_DIR)/riser_model.py --check $(CASE_DIR)/$$name || exit 1; done
	$(if $(BENCH_160_CASES),for name in $(CASES); do python3 $(MODEL_DIR)/riser_model.py --check $(BENCH_160_CASES)/$$name || exit 1; done)
	rm -rf $(MODEL_DIR)/__pycache__

# sign-off checks that need only the sources
bench: $(LEVEL_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# The same runs at a 6.25 ns clk_core (160 MHz), each on the level's cases made at that
# period, through a copy of the design file and configuration that names them. A level
# sets BENCH_160_CASES, and may add plusargs to every run.
BENCH_160_NS = 6.25
BENCH_160_CASES_riser_prx = tests/cases_160
BENCH_160_CASES_riser_prx32 = tests/cases32_160
BENCH_160_CASES ?= $(BENCH_160_CASES_$(LEVEL))
BENCH_160_PLUSARGS ?=
BENCH_160_COPY = $(SIGNOFF_OUT)/clock_160/$(LEVEL)_160

cases-160: $(LEVEL_SOURCES)
	@test -n "$(BENCH_160_CASES)" || { echo "no BENCH_160_CASES for $(LEVEL)"; exit 1; }
	python3 $(MODEL_DIR)/make_cases.py --lanes $(LANES) --core-ns $(BENCH_160_NS) --out $(BENCH_160_CASES)
	rm -rf $(MODEL_DIR)/__pycache__

bench-160: $(LEVEL_SOURCES)
	@test -n "$(BENCH_160_CASES)" || { echo "no BENCH_160_CASES for $(LEVEL)"; exit 1; }
	@test -f $(BENCH_160_CASES)/workload/expect.hex || { echo "no cases in $(BENCH_160_CASES)"; exit 1; }
	@mkdir -p $(dir $(BENCH_160_COPY))
	python3 scripts/clock_copy.py --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG) --core-ns $(BENCH_160_NS) \
	    --cases $(BENCH_160_CASES) --plusargs '$(BENCH_160_PLUSARGS)' \
	    --design-out $(BENCH_160_COPY).json --config-out $(BENCH_160_COPY).toml
	signoff run $(BENCH_160_COPY).toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench_160

# The host side alone (reset synchronizers, host_if, cmd_decoder, result_mux) at both
# ends of the clk_core range, for the crossings that the full bench does not reach.
# riser_prx runs the released host side. riser_prx_eco1 runs its patched copy with the
# fixed levels' wiring and outcome (riser_prx32_eco2's host_if is the same file), and
# the released host side against that outcome, which must fail.
UNIT_PERIODS = 7.142 6.25
HOST_UNITS = clock_gate sync_bit reset_sync async_fifo host_if cmd_decoder result_mux
HOST_LEVELS = riser_prx riser_prx_eco1
HOST_FIXED = $(filter riser_prx_eco1,$(LEVEL))
HOST_RTL_DIR = $(if $(HOST_FIXED),$(ECO_SOURCE_DIR)/rtl,rtl)
HOST_DEFINES = $(if $(HOST_FIXED),CORE_RESET_ECO CORE_RESET_ECO_OUTCOME)
HOST_SOURCES = $(foreach unit,$(HOST_UNITS),$(HOST_RTL_DIR)/$(unit).sv) tb/host_tb.sv
HOST_BENCH = $(SIM_DIR)/host/host_tb
HOST_LOG_DIR = $(dir $(HOST_BENCH))
HOST_RELEASED_BENCH = $(SIM_DIR)/host_released/host_tb
HOST_BREAKS_RELEASED = clk3 clk3_edge
HOST_BREAKS = $(if $(HOST_FIXED),,$(HOST_BREAKS_RELEASED)) clk3_rise clk3_read clk7 clk7_count clk8 clk9 \
    clk4 clk4_order clk4_count clk5 clk5_data clk6 clk6_word

$(eval $(call unit_bench_rule,$(HOST_BENCH),host_tb,$(HOST_SOURCES),$(HOST_DEFINES)))
$(eval $(call unit_bench_rule,$(HOST_RELEASED_BENCH),host_tb,$(foreach unit,$(HOST_UNITS),rtl/$(unit).sv) tb/host_tb.sv,CORE_RESET_ECO_OUTCOME))

host-level:
	@test -n "$(filter $(LEVEL),$(HOST_LEVELS))" || { echo "the host unit bench runs at $(HOST_LEVELS), not $(LEVEL)"; exit 1; }

# a run's summary lines start with its item
define unit_check
	@status=0; for period in $(UNIT_PERIODS); do \
	  log=$(dir $(1))$(2)_$$period.log; \
	  $(1) $(UNIT_RUN_FLAGS) +period_ns=$$period > $$log 2>&1; code=$$?; \
	  grep -E '^$(4)' $$log; last=$$($(UNIT_VERDICT) $$log | tail -n 1); \
	  echo "$$period ns: $$last (exit $$code, $$log)"; \
	  [ $$code -eq 0 ] && [ "$$last" = "$(3) PASS" ] || status=1; \
	done; exit $$status
endef

# $(call unit_fails,CHECKS,LOG,NAME): each check, a part of its error line, with | between
# checks, must have failed in the log
unit_fails = printf '%s\n' '$(subst |,' ',$(1))' | while IFS= read -r text; do \
	  grep '^error' $(2) | grep -qF -- "$$text" || { echo "NOT SEEN: $(3): $$text"; exit 1; }; done || status=1;

# a spoiled run must end in a failure that starts as given, with each of its checks
# failed, at both periods
define unit_broken
	@status=0; for period in $(UNIT_PERIODS); do \
	  log=$(dir $(1))broken_$(2)_$$period.log; \
	  $(1) $(UNIT_RUN_FLAGS) +period_ns=$$period $(3) > $$log 2>&1; \
	  last=$$($(UNIT_VERDICT) $$log | tail -n 1); echo "$$period ns, $(2): $$last"; \
	  case "$$last" in "$(4)"*) ;; *) echo "NOT CAUGHT: $(2) at $$period ns ($$log)"; status=1 ;; esac; \
	  $(call unit_fails,$(5),$$log,$(2) at $$period ns) \
	done; exit $$status
endef

host-check: host-level $(HOST_BENCH)
	$(call unit_check,$(HOST_BENCH),host,HOST,CLK-)

# the checks that each spoiled run must fail
HOST_FAILS_clk3 = words taken after the reset ended, 3 expected|expected only the reset event 700d0000
HOST_FAILS_clk3_edge = the third clk_fabric edge after rst_core_n fell is|edges up to the one at which cmd_ready fell
HOST_FAILS_clk3_rise = and res_valid at
HOST_FAILS_clk3_read = expected one read-back
HOST_FAILS_clk7 = expected only the reset event 70010000|the first count after the core reset is
HOST_FAILS_clk7_count = of 14 symbols received, count
HOST_FAILS_clk8 = 8 or more expected|fewer than 8 expected
HOST_FAILS_clk9 = the third clk_core edge after the fall is|the core saw the fabric reset until|expected only the reset event 70020000|for 2 symbols offered inside the span
HOST_FAILS_clk4 = received without a decoder record|read-back during the pass is missing
HOST_FAILS_clk4_order = out of dump order
HOST_FAILS_clk4_count = CLK-4: count
HOST_FAILS_clk5 = never held|none expected from an idle stream
HOST_FAILS_clk5_data = register writes not as sent
HOST_FAILS_clk6 = the decoder read 12 words while the lane held its answer|headers without a record refused
HOST_FAILS_clk6_word = refused first while the lane held its answer, 9 expected|channel read-backs, 12 in channel order expected
HOST_FAILS_released = , rst_core_n at|the first word after the reset was taken at|expected the reset event 70010000 (no word lost)

# each spoiled run must fail on its own item and its own checks at both periods, and at
# riser_prx_eco1 the released host side must fail the fixed outcome of CLK-3
host-check-broken: host-level $(HOST_BENCH) $(if $(HOST_FIXED),$(HOST_RELEASED_BENCH))
	@status=0; ${foreach name,$(HOST_BREAKS),for period in $(UNIT_PERIODS); do \
	  log=$(HOST_LOG_DIR)broken_$(name)_$$period.log; \
	  $(HOST_BENCH) $(UNIT_RUN_FLAGS) +period_ns=$$period +break=$(name) > $$log 2>&1; \
	  last=$$($(UNIT_VERDICT) $$log | tail -n 1); echo "$$period ns, $(name): $$last"; \
	  case "$$last" in "HOST FAIL CLK-$(subst clk,,$(firstword $(subst _, ,$(name)))):"*) ;; *) echo "NOT CAUGHT: $(name)"; status=1 ;; esac; \
	  $(call unit_fails,$(HOST_FAILS_$(name)),$$log,$(name) at $$period ns) \
	done;} exit $$status
	$(if $(HOST_FIXED),$(call unit_broken,$(HOST_RELEASED_BENCH),released,,HOST FAIL CLK-3:,$(HOST_FAILS_released)))

# The reset race of the fixed levels (design review ECO2-3) on riser_prx_eco1's host
# side, with the core side's reset late by 0 to 20 ns against the command path's, after
# short core resets at several phases, and core resets followed by a fabric reset before
# the port has reopened. A copy of host_if without its gating flop (cmd_ready's
# condition without core_req_seen_q) must fail, and so must a copy whose core_seen_q
# the fabric reset clears, as at the released levels.
RACE_LEVELS = riser_prx_eco1
RACE_SOURCES = $(foreach unit,$(HOST_UNITS),$(ECO_SOURCE_DIR)/rtl/$(unit).sv) tb/reset_race_tb.sv
RACE_BENCH = $(SIM_DIR)/reset_race/reset_race_tb
RACE_NO_FLOP_DIR = $(SIM_DIR)/reset_race_no_flop
RACE_NO_FLOP_BENCH = $(RACE_NO_FLOP_DIR)/reset_race_tb
RACE_NO_FLOP_SOURCES = $(subst $(ECO_SOURCE_DIR)/rtl/host_if.sv,$(RACE_NO_FLOP_DIR)/host_if.sv,$(RACE_SOURCES))
RACE_FABRIC_CLEAR_DIR = $(SIM_DIR)/reset_race_fabric_clear
RACE_FABRIC_CLEAR_BENCH = $(RACE_FABRIC_CLEAR_DIR)/reset_race_tb
RACE_FABRIC_CLEAR_SOURCES = $(subst $(ECO_SOURCE_DIR)/rtl/host_if.sv,$(RACE_FABRIC_CLEAR_DIR)/host_if.sv,$(RACE_SOURCES))

race-level:
	@test -n "$(filter $(LEVEL),$(RACE_LEVELS))" || { echo "the reset-race bench runs at $(RACE_LEVELS), not $(LEVEL)"; exit 1; }

ifneq ($(filter $(LEVEL),$(RACE_LEVELS)),)
$(eval $(call unit_bench_rule,$(RACE_BENCH),reset_race_tb,$(RACE_SOURCES)))
$(eval $(call unit_bench_rule,$(RACE_NO_FLOP_BENCH),reset_race_tb,$(RACE_NO_FLOP_SOURCES)))
$(eval $(call unit_bench_rule,$(RACE_FABRIC_CLEAR_BENCH),reset_race_tb,$(RACE_FABRIC_CLEAR_SOURCES)))

$(RACE_NO_FLOP_DIR)/host_if.sv: $(ECO_SOURCE_DIR)/rtl/host_if.sv Makefile
	@mkdir -p $(dir $@)
	@sed 's/cmd_ready <= fabric_up_next && core_req_seen_q && cmd_free/cmd_ready <= fabric_up_next \&\& cmd_free/' $< > $@
	@grep -q 'cmd_ready <= fabric_up_next && cmd_free' $@ || { echo "no gating flop in cmd_ready's condition to take out"; rm -f $@; exit 1; }

$(RACE_FABRIC_CLEAR_DIR)/host_if.sv: $(ECO_SOURCE_DIR)/rtl/host_if.sv Makefile
	@mkdir -p $(dir $@)
	@sed '/^  always_ff @(posedge clk_fabric or negedge rst_core_fabric_n) begin$$/{N;N;s/negedge rst_core_fabric_n) begin\n    if (!rst_core_fabric_n) begin\n      core_seen_q <= /negedge rst_core_fabric_n or negedge rst_fabric_n) begin\n    if (!rst_core_fabric_n || !rst_fabric_n) begin\n      core_seen_q <= /}' $< > $@
	@grep -q 'if (!rst_core_fabric_n || !rst_fabric_n) begin' $@ || { echo "no core_seen_q flop on the command path's core reset to change"; rm -f $@; exit 1; }
endif

reset-race-check: race-level $(RACE_BENCH)
	$(call unit_check,$(RACE_BENCH),race,RACE,RACE: [0-9]+ (short|core))

# the checks that each spoiled copy must fail
RACE_FAILS_no_flop = res_valid at|headers taken, 2 answered
RACE_FAILS_fabric_clear = with 70020000|2 answered, 3 records

reset-race-check-broken: race-level $(RACE_NO_FLOP_BENCH) $(RACE_FABRIC_CLEAR_BENCH)
	$(call unit_broken,$(RACE_NO_FLOP_BENCH),no_flop,,RACE FAIL ECO2-3:,$(RACE_FAILS_no_flop))
	$(call unit_broken,$(RACE_FABRIC_CLEAR_BENCH),fabric_clear,,RACE FAIL FABRIC-AFTER-CORE:,$(RACE_FAILS_fabric_clear))

# The late stamp's symbol room (design review ECO2-1 and ECO2-2) on riser_prx32_eco2's
# result_mux alone. riser_prx32_eco1's result_mux, from that level's patched copy, must
# fail, and so must a copy of riser_prx32_eco2's whose room chain takes 5 words for a
# late stamp in place of its 3 (the five-word reservation).
ROOM_LEVELS = riser_prx32_eco2
ROOM_ECO1_MUX = build/riser_prx32_eco1/src/rtl/result_mux.sv
ROOM_BENCH = $(SIM_DIR)/symbol_room/symbol_room_tb
ROOM_ECO1_BENCH = $(SIM_DIR)/symbol_room_eco1/symbol_room_tb
ROOM_FIVE_DIR = $(SIM_DIR)/symbol_room_five
ROOM_FIVE_BENCH = $(ROOM_FIVE_DIR)/symbol_room_tb

room-level:
	@test -n "$(filter $(LEVEL),$(ROOM_LEVELS))" || { echo "the symbol-room bench runs at $(ROOM_LEVELS), not $(LEVEL)"; exit 1; }

ifneq ($(filter $(LEVEL),$(ROOM_LEVELS)),)
$(eval $(call unit_bench_rule,$(ROOM_BENCH),symbol_room_tb,$(ECO_SOURCE_DIR)/rtl/clock_gate.sv $(ECO_SOURCE_DIR)/rtl/result_mux.sv tb/symbol_room_tb.sv))
$(eval $(call unit_bench_rule,$(ROOM_ECO1_BENCH),symbol_room_tb,$(ECO_SOURCE_DIR)/rtl/clock_gate.sv $(ROOM_ECO1_MUX) tb/symbol_room_tb.sv))
$(eval $(call unit_bench_rule,$(ROOM_FIVE_BENCH),symbol_room_tb,$(ECO_SOURCE_DIR)/rtl/clock_gate.sv $(ROOM_FIVE_DIR)/result_mux.sv tb/symbol_room_tb.sv))

# the listing alone decides whether that level's copy is made again, so a copy deleted
# without its listing is reported here
$(ROOM_ECO1_MUX): FORCE
	@env -u BUILD_DIR -u SYNTH_DIR -u FINAL_DIR $(MAKE) --no-print-directory DESIGN=riser_prx32_eco1 eco-sources > /dev/null
	@test -f $@ || { echo "no $@: remove build/riser_prx32_eco1/sources.txt and run again"; exit 1; }

$(ROOM_FIVE_DIR)/result_mux.sv: $(ECO_SOURCE_DIR)/rtl/result_mux.sv Makefile
	@mkdir -p $(dir $@)
	@# a late stamp takes five words off the room of the records behind it ...
	@sed 's/assign fits\[x + 1\] = accept\[x\] ? fits\[x\] >> slot_length\[x\] : fits\[x\];/assign fits[x + 1] = accept[x] ? fits[x] >> (x == STAMP \&\& rec_stamp_late ? 3'"'"'d5 : {1'"'"'b0, slot_length[x]}) : fits[x];/' $< > $@
	@grep -q "fits\[x\] >> (x == STAMP && rec_stamp_late ? 3'd5" $@ || { echo "no room shift to change"; rm -f $@; exit 1; }
	@# ... and the words reserved, summed from the accept bits, take the five words too
	@sed -i 's/accepted_words = accepted_words + (accept\[x\] ? {3.d0, slot_length\[x\]} : 5.d0);/accepted_words = accepted_words + (accept[x] ? (x == STAMP \&\& rec_stamp_late ? 5'"'"'d5 : {3'"'"'d0, slot_length[x]}) : 5'"'"'d0);/' $@
	@grep -q "accept\[x\] ? (x == STAMP && rec_stamp_late ? 5'd5" $@ || { echo "no sum of the words taken to change"; rm -f $@; exit 1; }
endif

symbol-room-check: room-level $(ROOM_BENCH)
	$(call unit_check,$(ROOM_BENCH),room,ROOM,ROOM: )

# the checks that each spoiled copy must fail
ROOM_FAILS_eco1 = hand-off at 6 free words taken|records with a hand-off at 6 free words|records dropped with a hand-off|sweep-done at 5 free words taken|records with a sweep-done at 5 free words|records dropped with a sweep-done
ROOM_FAILS_five_words = hand-off at 7 free words refused|sweep-done at 6 free words refused|six late stamps under back-pressure taken as|records under back-pressure|records dropped under back-pressure|late stamps after back-pressure taken as|in an empty fifo refused|records dropped in all

symbol-room-check-broken: room-level $(ROOM_ECO1_BENCH) $(ROOM_FIVE_BENCH)
	$(call unit_broken,$(ROOM_ECO1_BENCH),eco1,,ROOM FAIL ECO2-2,$(ROOM_FAILS_eco1))
	$(call unit_broken,$(ROOM_FIVE_BENCH),five_words,,ROOM FAIL ECO2-,$(ROOM_FAILS_five_words))

# The admission of riser_prx32_eco2's result_mux, rewritten for timing, against the
# rule as first written: riser_prx32_eco1's result_mux with the late stamp's need
# made 5 words plus those of the records arriving in its cycle, renamed by sed into
# the build folder. mux-cosim-check-broken takes riser_prx32_eco1's unchanged, which
# must differ.
COSIM_LEVELS = riser_prx32_eco2
COSIM_DIR = $(SIM_DIR)/mux_cosim
COSIM_SEEDS = 1 2 3
ifneq ($(filter $(LEVEL),$(COSIM_LEVELS)),)
$(COSIM_DIR)/reference.sv: $(ROOM_ECO1_MUX) Makefile
	@mkdir -p $(dir $@)
	@sed -e 's/^module result_mux (/module result_mux_reference (/' \
	    -e "s/assign stamp_need = rec_stamp_late ? 5'd5 : 5'd3;/assign stamp_need = rec_stamp_late ? 5'd5 + {3'd0, rec_symbol_valid, 1'b0} + {3'd0, rec_handoff_valid, 1'b0} + {4'd0, evt_sweep_valid} : 5'd3;/" $< > $@
	@grep -q "5'd5 + {3'd0, rec_symbol_valid" $@ || { echo "no stamp need to change in $<"; rm -f $@; exit 1; }
$(COSIM_DIR)/released.sv: $(ROOM_ECO1_MUX) Makefile
	@mkdir -p $(dir $@)
	@sed -e 's/^module result_mux (/module result_mux_reference (/' $< > $@
$(eval $(call unit_bench_rule,$(COSIM_DIR)/cosim/mux_cosim_tb,mux_cosim_tb,$(ECO_SOURCE_DIR)/rtl/clock_gate.sv $(ECO_SOURCE_DIR)/rtl/result_mux.sv $(COSIM_DIR)/reference.sv tb/mux_cosim_tb.sv))
$(eval $(call unit_bench_rule,$(COSIM_DIR)/broken/mux_cosim_tb,mux_cosim_tb,$(ECO_SOURCE_DIR)/rtl/clock_gate.sv $(ECO_SOURCE_DIR)/rtl/result_mux.sv $(COSIM_DIR)/released.sv tb/mux_cosim_tb.sv))
endif

mux-cosim-check: room-level $(COSIM_DIR)/cosim/mux_cosim_tb
	@status=0; for seed in $(COSIM_SEEDS); do log=$(COSIM_DIR)/cosim_$$seed.log; \
	  $(COSIM_DIR)/cosim/mux_cosim_tb $(UNIT_RUN_FLAGS) +cosim_seed=$$seed > $$log 2>&1; code=$$?; \
	  last=$$($(UNIT_VERDICT) $$log | tail -n 1); echo "seed $$seed: $$last (exit $$code)"; \
	  case "$$last" in "COSIM PASS"*) [ $$code -eq 0 ] || status=1 ;; *) status=1 ;; esac; done; exit $$status

mux-cosim-check-broken: room-level $(COSIM_DIR)/broken/mux_cosim_tb
	@log=$(COSIM_DIR)/broken.log; $(COSIM_DIR)/broken/mux_cosim_tb $(UNIT_RUN_FLAGS) +cosim_seed=1 > $$log 2>&1; \
	last=$$($(UNIT_VERDICT) $$log | tail -n 1); echo "riser_prx32_eco1's result_mux: $$last"; \
	case "$$last" in "COSIM FAIL"*) ;; *) echo "NOT CAUGHT: riser_prx32_eco1's admission"; exit 1 ;; esac

mutants: $(LEVEL_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage: $(LEVEL_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# the placed DEF, or at a level that places nothing of its own the synthesized netlist
EARLY_STEP ?= place
EARLY_INPUT ?= $(BUILD_DIR)/detail_place.def
early: $(EARLY_STEP)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# sign-off checks that CI runs on the sources, in one run so the bench is built once
function-checks: $(LEVEL_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# one level (make DESIGN=riser_prx32 ci-level); ci, signoff and release run both levels
# side by side, each into its own log
# The unit benches run at the level whose RTL they test, each with its spoiled runs.
CI_UNIT_STEPS_riser_prx = host-check host-check-broken
CI_UNIT_STEPS_riser_prx_eco1 = host-check host-check-broken reset-race-check reset-race-check-broken
CI_UNIT_STEPS_riser_prx32_eco2 = symbol-room-check symbol-room-check-broken mux-cosim-check mux-cosim-check-broken
CI_STEPS ?= model function-checks bench-160 place check-floorplan equiv early

# A level's CI runs its steps in three chains side by side, each chain in the order of
# CI_STEPS and each into its own log: the model and the function checks; the runs at
# 6.25 ns and the unit benches; the layout steps. At an ECO level the patched sources
# are made first. Every step still runs, and the level fails if any chain fails. The
# chains' sign-off runs take CI_SIGNOFF_JOBS jobs each.
CI_SIGNOFF_JOBS ?= 4
CI_FIRST = $(filter eco-sources,$(CI_STEPS))
CI_CHAIN_function = $(filter model function-checks,$(CI_STEPS))
CI_CHAIN_bench = $(filter bench-160,$(CI_STEPS)) $(CI_UNIT_STEPS_$(LEVEL))
CI_CHAIN_layout = $(filter-out eco-sources model function-checks bench-160,$(CI_STEPS))
CI_CHAINS = function bench layout
ci-level:
	@mkdir -p $(BUILD_DIR)/logs
	$(if $(CI_FIRST),$(MAKE) --no-print-directory $(CI_FIRST))
	@for chain in $(CI_CHAINS); do rm -f $(BUILD_DIR)/logs/ci_$$chain.log $(BUILD_DIR)/logs/ci_$$chain.status; done
	@run_chain() { chain=$$1; shift; log=$(BUILD_DIR)/logs/ci_$$chain.log; start=$$(date +%s); \
	    if [ $$# -eq 0 ]; then echo 0 > $$log.status; : > $$log; return; fi; \
	    $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) "$$@" > $$log 2>&1; echo $$? > $$log.status; \
	    echo "ci chain $$chain ($$*): exit $$(cat $$log.status), $$(( $$(date +%s) - start )) s" >> $$log; }; \
	run_chain function $(CI_CHAIN_function) & run_chain bench $(CI_CHAIN_bench) & run_chain layout $(CI_CHAIN_layout) & wait; \
	failed=0; for chain in $(CI_CHAINS); do echo "== $(LEVEL): chain $$chain, $(BUILD_DIR)/logs/ci_$$chain.log"; \
	    cat $(BUILD_DIR)/logs/ci_$$chain.log; [ "$$(cat $(BUILD_DIR)/logs/ci_$$chain.log.status 2>/dev/null)" = 0 ] || failed=1; done; \
	[ $$failed -eq 0 ]

# The folders that the flow exports are dropped, so that each level's make sets its own.
LEVEL_MAKE = env -u BUILD_DIR -u SYNTH_DIR -u FINAL_DIR $(MAKE) --no-print-directory

# Every level runs in its own make and log, side by side. An ECO level starts from its
# base level's released layout, so a target that builds layouts first builds the bases
# (riser_prx in one chain; riser_prx32 and then riser_prx32_eco1 in the other), and only
# then starts the levels of that chain.
define all_levels
	@mkdir -p build/logs
	@run_level() { $(LEVEL_MAKE) DESIGN=$$1 $(1) > build/logs/$(1)_$$1.log 2>&1; echo $$? > build/logs/$(1)_$$1.status; }; \
	run_chain() { base=$$1; shift; base_status=0; \
	    if [ -n "$(2)" ]; then $(LEVEL_MAKE) DESIGN=$$base final > build/logs/$(1)_base_$$base.log 2>&1 || base_status=$$?; fi; \
	    if [ $$base_status -eq 0 ]; then for level in "$$@"; do run_level $$level & done; wait; \
	    else echo "$$base's layout failed, log build/logs/$(1)_base_$$base.log"; fi; }; \
	rm -f build/logs/$(1)_*.status; \
	run_chain riser_prx riser_prx riser_prx_eco1 & first=$$!; \
	run_chain riser_prx32_eco1 riser_prx32 riser_prx32_eco1 riser_prx32_eco2 & second=$$!; \
	wait $$first $$second; \
	failed=0; for level in $(LEVELS); do echo "== $$level: $(1), log build/logs/$(1)_$$level.log"; \
	    tail -n $(LEVEL_LOG_TAIL) build/logs/$(1)_$$level.log 2>/dev/null; \
	    status=$$(cat build/logs/$(1)_$$level.status 2>/dev/null || echo "not run"); \
	    echo "$(1): $$level exit $$status"; [ "$$status" = 0 ] || failed=1; done; \
	[ $$failed -eq 0 ]
endef
LEVEL_LOG_TAIL ?= 40

ci:
	$(call all_levels,ci-level)

# The whole sign-off of one level, after the project's own checks on the final layout.
# A level that sets OWN_EQUIV, whose sign-off equivalence check is a pending row, has
# the equivalence checker of tools/ prove its final netlist against the RTL as well.
# The kit's density rules run beside it on the filled GDS.
signoff-level:
	$(MAKE) final
	$(MAKE) views
	$(MAKE) fill-timing
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def
	$(if $(ECO_BASE),$(MAKE) abstract-compare)
	$(MAKE) check-clock
	$(MAKE) scan-check
	$(MAKE) sim-xcheck
	$(if $(OWN_EQUIV),$(MAKE) equiv)
	@$(MAKE) --no-print-directory density > $(BUILD_DIR)/logs/density.log 2>&1 & density=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$density; density_status=$$?; grep '^DENSITY' $(BUILD_DIR)/logs/density.log || echo "DENSITY FAIL: no verdict"; \
	[ $$status -eq 0 ] && [ $$density_status -eq 0 ]

signoff:
	$(call all_levels,signoff-level,base)

# the release bars on the final layout and its views, built first where a clean
# checkout lacks them
release-level:
	$(MAKE) final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release

release:
	$(call all_levels,release-level,base)

.PHONY: help cases cases-160 bench-160 host-level host-check host-check-broken race-level reset-race-check reset-race-check-broken room-level symbol-room-check symbol-room-check-broken model bench mutants coverage function-checks early ci ci-level signoff signoff-level \
    release release-level

# clock targets that sign-off does not judge: clk_core insertion and skew, SRAM pins included
CLOCK_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
CLOCK_SPEF ?= $(BUILD_DIR)/final/$(DESIGN)_slow.spef

CLOCK_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW MACRO_LIBS_SLOW SDC_FUNC

check-clock:
	env $(call settings_env,$(CLOCK_SETTINGS)) CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) openroad -exit -no_splash -threads 4 scripts/check_clock.tcl

.PHONY: check-clock

# worst paths of the final layout in the func mode, setup at the slow corner and hold at
# the fast one, by default on the flow's own extraction
PATHS_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
PATHS_SPEF_SLOW ?= $(BUILD_DIR)/final/$(DESIGN)_slow.spef
PATHS_SPEF_FAST ?= $(BUILD_DIR)/final/$(DESIGN)_fast.spef
PATHS_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST SDC_FUNC

worst-paths:
	@mkdir -p $(BUILD_DIR)/reports/worst_paths
	env $(call settings_env,$(PATHS_SETTINGS)) PATHS_CORNER=slow PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_SLOW) \
		openroad -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths/slow.rpt
	env $(call settings_env,$(PATHS_SETTINGS)) PATHS_CORNER=fast PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_FAST) \
		openroad -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths/fast.rpt
	@grep -h -A5 "five worst" $(BUILD_DIR)/reports/worst_paths/slow.rpt $(BUILD_DIR)/reports/worst_paths/fast.rpt

.PHONY: worst-paths

# the same check on the placed design, before its clock tree, must fail
check-clock-broken:
	! $(MAKE) check-clock CLOCK_DEF=$(BUILD_DIR)/detail_place.def

.PHONY: check-clock-broken

# the kit's density rules on the filled GDS (about 30 minutes); TopMetal2 is the chip's
density: $(FINAL_GDS)
	python3 scripts/density_check.py $(FINAL_GDS) --topcell $(DESIGN) --run-dir $(BUILD_DIR)/density --threads 4

# the merged GDS before the fill must fail them
density-broken: $(MERGED_GDS)
	! python3 scripts/density_check.py $(MERGED_GDS) --topcell $(DESIGN) --run-dir $(BUILD_DIR)/density_unfilled --threads 4

.PHONY: density density-broken

# hand-off views, gathered from the final folder and checked
VIEW_DIR = $(BUILD_DIR)/views
VIEW_NETLIST = $(FINAL_DIR)/$(DESIGN).v
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(FINAL_GDS) $(FINAL_LEF) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SDCS)
VIEW_OUTPUTS = $(addprefix $(VIEW_DIR)/,$(notdir $(VIEW_FILES) $(VIEW_NETLIST) $(VIEW_SPEFS)))

# the frozen outline and its keep-out, as the specification gives them
DIE_WIDTH = $(shell python3 -c 'print(round($(DIE_ASPECT) * $(FROZEN_DIE_HEIGHT), 2))')
OUTLINE_OPTIONS = --die $(DIE_WIDTH) $(FROZEN_DIE_HEIGHT) --keepout-share $(KEEPOUT_SHARE) \
    --keepout-layers $(KEEPOUT_LAYERS)
ABSTRACT_CHECK_OPTIONS = --macro $(DESIGN) --interface doc/interface.rst $(OUTLINE_OPTIONS) \
    --obstruction-layers $(ABSTRACT_LAYERS) --edge-layer west:$(PIN_LAYER_HORIZONTAL) \
    --edge-layer south:$(PIN_LAYER_VERTICAL) --supply VDD:POWER:$(SUPPLY_PIN_LAYER) \
    --supply VSS:GROUND:$(SUPPLY_PIN_LAYER)
GDS_CHECK_OPTIONS = --topcell $(DESIGN) --layer-map $(LAYER_MAP) $(OUTLINE_OPTIONS) --empty-layers $(CHIP_LAYERS)
sdc_check = env $(call settings_env,DESIGN CELL_LIB_SLOW MACRO_LIBS_SLOW) CHECK_SDC=$(1) \
    CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v sta -no_splash -threads $(THREADS) -exit scripts/check_sdc.tcl

# A scan_shift model is read against the netlist with every chain's arcs on its clock,
# and its chain and reset arcs must equal the block's own in that mode. The func
# model's reset arcs end at the synchronizers, which test_mode bypasses in shift, so
# it misses there by nanoseconds. The model's delay arcs leave out the block's
# derates, so these are put back before the comparison.
SCAN_CHAIN_INDICES = $(shell python3 -c 'print(*range(sum(int(entry.split(":")[1]) for entry in "$(SCAN_CHAINS)".split())))')
SHIFT_CHECK_ARCS = rst_core_n:setup rst_fabric_n:setup $(foreach chain,$(SCAN_CHAIN_INDICES),scan_in[$(chain)]:setup \
    scan_in[$(chain)]:hold scan_out[$(chain)]:output_max scan_out[$(chain)]:output_min)
SHIFT_DERATES = $(shell sed -n 's/^set_timing_derate -early \([0-9.]*\) -cell_delay/\1/p; s/^set_timing_derate -late \([0-9.]*\) -cell_delay/\1/p' $(SDC_SHIFT))
SHIFT_OUTPUT_LOAD = $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(SDC_SHIFT))
# Setup and hold arcs agree within a picosecond. Clock-to-output arcs, with the derate
# put back, came within 31 ps.
SHIFT_ARC_TOLERANCE = 0.01
SHIFT_DELAY_TOLERANCE = 0.05
SHIFT_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST RC_SETTINGS
# the block's arcs at corner $(1) into $(2), from the shift constraints that the models
# were written with
shift_block_arcs = env $(call settings_env,$(SHIFT_SETTINGS)) VIEW_CORNER=$(1) VIEW_DEF=$(FINAL_DEF) \
    VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef VIEW_SDC=$(BUILD_DIR)/views_scan_shift_$(1).sdc \
    VIEW_ARCS='$(SHIFT_CHECK_ARCS)' ARCS_OUTPUT=$(2) openroad -no_splash -threads $(THREADS) -exit \
    scripts/view_arcs.tcl > $(2).log 2>&1 || { tail -5 $(2).log; echo "ARCS FAIL: no block timing at $(1)"; exit 1; }
# the model $(1) of corner $(2) against the block's arcs $(3)
shift_model_check = status=0; log=$(BUILD_DIR)/logs/check_$(notdir $(1)); \
    env $(call settings_env,DESIGN SCAN_CHAINS CELL_LIB_SLOW MACRO_LIBS_SLOW) CHECK_MODEL=$(1) \
    CHECK_LIBRARY=$(DESIGN)_scan_shift_$(2) CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v \
    sta -no_splash -threads $(THREADS) -exit scripts/check_model.tcl > $$log.log 2>&1 || status=1; \
    grep '^MODEL' $$log.log || echo "MODEL FAIL: no verdict"; \
    python3 scripts/compare_arcs.py $(1) $(3) --load $(SHIFT_OUTPUT_LOAD) --derate $(SHIFT_DERATES) \
    --tolerance $(SHIFT_ARC_TOLERANCE) --delay-tolerance $(SHIFT_DELAY_TOLERANCE) > $$log.arcs 2>&1 || status=1; \
    grep '^ARCS' $$log.arcs || echo "ARCS FAIL: no verdict"; [ $$status -eq 0 ]

views: $(VIEW_FILES)
	@mkdir -p $(VIEW_DIR)
	cp $(VIEW_FILES) $(VIEW_NETLIST) $(VIEW_SPEFS) $(VIEW_DIR)/
	$(MAKE) views-check

views-check:
	@for file in $(VIEW_OUTPUTS); do test -s $$file || { echo "VIEWS FAIL: $$file is missing or empty"; exit 1; }; done
	python3 scripts/check_abstract.py $(VIEW_DIR)/$(DESIGN).lef $(ABSTRACT_CHECK_OPTIONS)
	python3 scripts/check_gds.py $(VIEW_DIR)/$(DESIGN).gds $(GDS_CHECK_OPTIONS)
	@mkdir -p $(BUILD_DIR)/logs
	@for mode in $(VIEW_MODES); do \
		$(call sdc_check,$(VIEW_DIR)/$(DESIGN)_$$mode.sdc) > $(BUILD_DIR)/logs/check_sdc_$$mode.log 2>&1; \
		status=$$?; grep '^SDC' $(BUILD_DIR)/logs/check_sdc_$$mode.log || echo "SDC FAIL: no verdict"; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@for corner in $(VIEW_SHIFT_CORNERS); do \
		$(call shift_block_arcs,$$corner,$(BUILD_DIR)/logs/shift_arcs_$$corner.txt); \
		$(call shift_model_check,$(VIEW_DIR)/$(DESIGN)_scan_shift_$$corner.lib,$$corner,$(BUILD_DIR)/logs/shift_arcs_$$corner.txt) \
			|| exit 1; \
	done

.PHONY: views views-check

# Each damaged copy must fail its check, and the report must name the fault.
BROKEN_DIR = $(BUILD_DIR)/views_broken
KEEPOUT_PROBE = $(shell python3 -c 'w, h = $(DIE_WIDTH), $(FROZEN_DIE_HEIGHT); print(w - 20, h - 20, w - 10, h - 10)')
define expect_failure
	@report=$$($(1) 2>&1); status=$$?; echo "$$report" | grep -m3 FAIL; \
	if [ $$status -eq 0 ] || ! echo "$$report" | grep -qF -- '$(2)'; then echo "NOT CAUGHT: $(2)"; exit 1; fi
endef

views-check-broken:
	@mkdir -p $(BROKEN_DIR)
	@for file in $(DESIGN).lef $(DESIGN).gds $(DESIGN)_func.sdc $(DESIGN)_slow.lib $(DESIGN)_scan_shift_slow.lib; do \
		test -s $(VIEW_DIR)/$$file || { echo "VIEWS FAIL: no $(VIEW_DIR)/$$file to damage, run make views"; exit 1; }; done
	sed 's/^  SIZE .*/  SIZE $(DIE_WIDTH) BY 1300 ;/' $(VIEW_DIR)/$(DESIGN).lef > $(BROKEN_DIR)/size.lef
	$(call expect_failure,python3 scripts/check_abstract.py $(BROKEN_DIR)/size.lef $(ABSTRACT_CHECK_OPTIONS),size $(DIE_WIDTH) x 1300.0)
	sed '/^  OBS/a\    LAYER Metal2 ;\n     RECT  $(KEEPOUT_PROBE) ;' $(VIEW_DIR)/$(DESIGN).lef > $(BROKEN_DIR)/keepout.lef
	$(call expect_failure,python3 scripts/check_abstract.py $(BROKEN_DIR)/keepout.lef $(ABSTRACT_CHECK_OPTIONS),on Metal2 enters the keep-out)
	sed '/^  PIN VDD/,/^  END VDD/s/LAYER $(SUPPLY_PIN_LAYER) ;/LAYER Metal5 ;/' $(VIEW_DIR)/$(DESIGN).lef > $(BROKEN_DIR)/supply.lef
	$(call expect_failure,python3 scripts/check_abstract.py $(BROKEN_DIR)/supply.lef $(ABSTRACT_CHECK_OPTIONS),VDD has no shape on $(SUPPLY_PIN_LAYER))
	sed '/^  PIN fe_agc_gain\[0\]/,/^  END fe_agc_gain\[0\]/s/RECT .*/RECT  1700 300 $(DIE_WIDTH) 300.2 ;/' \
		$(VIEW_DIR)/$(DESIGN).lef > $(BROKEN_DIR)/side.lef
	$(call expect_failure,python3 scripts/check_abstract.py $(BROKEN_DIR)/side.lef $(ABSTRACT_CHECK_OPTIONS),fe_agc_gain[0] on east edge)
	sed '/^  PIN clk_fabric/,/^  END clk_fabric/s/^      LAYER $(PIN_LAYER_VERTICAL) ;/      LAYER Metal4 ;/' \
		$(VIEW_DIR)/$(DESIGN).lef > $(BROKEN_DIR)/layer.lef
	$(call expect_failure,python3 scripts/check_abstract.py $(BROKEN_DIR)/layer.lef $(ABSTRACT_CHECK_OPTIONS),clk_fabric on Metal4)
	python3 scripts/damage_gds.py $(VIEW_DIR)/$(DESIGN).gds $(BROKEN_DIR)/chip_layer.gds --layer 134/0 --box 100 100 110 110
	$(call expect_failure,python3 scripts/check_gds.py $(BROKEN_DIR)/chip_layer.gds $(GDS_CHECK_OPTIONS),on TopMetal2)
	python3 scripts/damage_gds.py $(VIEW_DIR)/$(DESIGN).gds $(BROKEN_DIR)/keepout.gds --layer 30/0 --box $(KEEPOUT_PROBE)
	$(call expect_failure,python3 scripts/check_gds.py $(BROKEN_DIR)/keepout.gds $(GDS_CHECK_OPTIONS),on Metal3 in the keep-out)
	sed '1a source $(SDC_HELPER_DIR)/sdc.tcl' $(VIEW_DIR)/$(DESIGN)_func.sdc > $(BROKEN_DIR)/source.sdc
	$(call expect_failure,$(call sdc_check,$(BROKEN_DIR)/source.sdc),sources a file)
	sed 's/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_gone}]/' \
		$(VIEW_DIR)/$(DESIGN)_func.sdc > $(BROKEN_DIR)/reference.sdc
	$(call expect_failure,$(call sdc_check,$(BROKEN_DIR)/reference.sdc),CLK_gone)
	$(call shift_block_arcs,slow,$(BROKEN_DIR)/shift_arcs_slow.txt)
	awk '/pin\("scan_out\[3\]"\)/ { port = 1 } port && /timing\(\) *\{/ { skip = 1 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
		port && /^ *\} *$$/ { port = 0 } { print }' \
		$(VIEW_DIR)/$(DESIGN)_scan_shift_slow.lib > $(BROKEN_DIR)/scan_out_arc.lib
	$(call expect_failure,$(call shift_model_check,$(BROKEN_DIR)/scan_out_arc.lib,slow,$(BROKEN_DIR)/shift_arcs_slow.txt),scan_out[3] has no clock-to-output arc)
	cp $(VIEW_DIR)/$(DESIGN)_slow.lib $(BROKEN_DIR)/func_as_shift.lib
	$(call expect_failure,$(call shift_model_check,$(BROKEN_DIR)/func_as_shift.lib,slow,$(BROKEN_DIR)/shift_arcs_slow.txt),ARCS FAIL: rst_core_n setup)
	@echo "VIEWS BROKEN CAUGHT: 5 abstracts, 2 layouts, 2 constraint files, 2 scan_shift models"

.PHONY: views-check-broken

# timing models against the block's own timing at each corner, from the constraints
# that the models were written with
OUTPUT_LOAD = $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(SDC_FUNC))
COMPARE_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST MACRO_LIBS_SLOW \
    MACRO_LIBS_TYP MACRO_LIBS_FAST RC_SETTINGS
views-compare: $(VIEW_LIBS)
	@mkdir -p $(VIEW_DIR) $(BUILD_DIR)/logs
	@for corner in $(VIEW_CORNERS); do \
		env $(call settings_env,$(COMPARE_SETTINGS)) VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) \
			VIEW_SPEF=$(FINAL_DIR)/$(DESIGN)_$$corner.spef VIEW_SDC=$(BUILD_DIR)/views_$$corner.sdc \
			VIEW_ARCS='$(VIEW_COMPARE_ARCS)' ARCS_OUTPUT=$(VIEW_DIR)/arcs_$$corner.txt \
			openroad -no_splash -threads $(THREADS) -exit scripts/view_arcs.tcl \
			> $(BUILD_DIR)/logs/view_arcs_$$corner.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/view_arcs_$$corner.log; exit 1; }; \
		echo "$$corner corner, output load $(OUTPUT_LOAD) pF"; \
		python3 scripts/compare_arcs.py $(FINAL_DIR)/$(DESIGN)_$$corner.lib $(VIEW_DIR)/arcs_$$corner.txt \
			--load $(OUTPUT_LOAD) || exit 1; \
	done

.PHONY: views-compare

# the floorplan check on a copy of the placed design with the first lane memory turned
# upside down must fail
FLOORPLAN_BROKEN_DEF = $(BUILD_DIR)/broken/lane_turned.def
check-floorplan-broken: $(call stage_odb,detail_place)
	@mkdir -p $(dir $(FLOORPLAN_BROKEN_DEF))
	awk '!done && /u_state\.u_macro RM_/ { if (sub(/\) N ;$$/, ") FS ;") || sub(/\) FS ;$$/, ") N ;")) done = 1 } { print }' \
		$(BUILD_DIR)/detail_place.def > $(FLOORPLAN_BROKEN_DEF)
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOORPLAN_BROKEN_DEF) > $(FLOORPLAN_BROKEN_DEF).log 2>&1; \
	status=$$?; grep -E '^FAIL|^floorplan check' $(FLOORPLAN_BROKEN_DEF).log; \
	if [ $$status -eq 0 ] || ! grep -q 'lane memory is' $(FLOORPLAN_BROKEN_DEF).log; then echo "NOT CAUGHT: turned lane memory"; exit 1; fi

.PHONY: check-floorplan-broken
