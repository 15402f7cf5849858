VERIF := build/verif
IVERILOG := iverilog -g2012
MACRO_MODELS := tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv

.PHONY: coverage reset-x reset-x-bad reset-x-gates common-delay common-delay-bad bench-faults bench-faults-bad

# line and branch coverage of both levels by the sign-off command
coverage:
	signoff run signoff/mlse_engine.toml --only coverage --out $(VERIF)/coverage_engine -j 4
	signoff run signoff/mlse_cluster.toml --only coverage --out $(VERIF)/coverage_cluster -j 4

# four-state reset check on the RTL
RESET_X := $(VERIF)/reset_x

$(RESET_X)/rtl.vvp: $(sort $(CLUSTER_RTL) $(ENGINE_RTL)) $(MACRO_MODELS) tb/mlse_reset_x_tb.sv
	@mkdir -p $(@D)
	@$(IVERILOG) -o $@ -s mlse_reset_x_tb $^ > $(@D)/rtl_compile.log 2>&1 || { tail -n 20 $(@D)/rtl_compile.log; exit 1; }

reset-x: $(RESET_X)/rtl.vvp
	@vvp -n $< > $(RESET_X)/rtl.log 2>&1 || { tail -n 20 $(RESET_X)/rtl.log; exit 1; }
	@if grep -q "^ERROR" $(RESET_X)/rtl.log; then grep -m 4 -A 1 "^ERROR" $(RESET_X)/rtl.log; \
	  echo "FAIL reset_x: an assertion fired after reset"; exit 1; fi
	@grep "^PASS reset_x" $(RESET_X)/rtl.log

# with rst_n never applied the core outputs stay unknown, and with frst_n never applied the
# registers are never loaded, so feed_ready never rises; the check must fail on both
reset-x-bad: $(RESET_X)/rtl.vvp
	@for omitted in rst_n frst_n; do \
	  if vvp -n $< +omit=$$omitted > $(RESET_X)/rtl_without_$$omitted.log 2>&1; then \
	    echo "reset_x passed with $$omitted never applied"; exit 1; fi; \
	  grep "^FAIL reset_x" $(RESET_X)/rtl_without_$$omitted.log; \
	done
	@grep -q "^FAIL reset_x: [0-9]* unknown control outputs" $(RESET_X)/rtl_without_rst_n.log
	@echo "reset_x failed with either reset never applied, as intended"

# the same check on netlists, with the kit's Liberty cells as behavioural models
CLUSTER_NETLIST ?= $(CLUSTER)/6_final.v
ENGINE_NETLIST ?= $(ENGINE)/6_final.v
ASAP7 := $(FLOW_HOME)/platforms/asap7
VERIF_CELL_LIBS := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)
VERIF_CELL_LEFS := $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_*.lef)
VERIF_CELLS := $(VERIF)/cells

$(VERIF_CELLS)/liberty_cells.v: $(VERIF_CELL_LIBS)
	@mkdir -p $(@D)
	@test -n "$(VERIF_CELL_LIBS)" || { echo "no Liberty files under $(ASAP7)"; exit 1; }
	$(YOSYS) -p "$(foreach lib,$(VERIF_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# statetable cells, which read_liberty leaves out, and cells without logic
$(VERIF_CELLS)/extra_cells.v: $(VERIF_CELL_LIBS) $(VERIF_CELL_LEFS)
	@mkdir -p $(@D)
	@grep -h "^ *cell *(ICG" $(filter %.lib,$(VERIF_CELL_LIBS)) | sed 's/.*( *\([A-Za-z0-9_]*\) *).*/\1/' | sort -u \
	  | awk '{ print "module " $$1 " (input CLK, input ENA, input SE, output GCLK);"; \
	           print "  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"; print "endmodule" }' > $@
	@grep -h "^MACRO" $(VERIF_CELL_LEFS) | awk '$$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $$2 " ();"; print "endmodule" }' >> $@
	@grep -q "^module ICG" $@ || { echo "no ICG cell found in $(ASAP7)"; rm $@; exit 1; }

# the netlists are taken as they are, and never rebuilt from here
reset-x-gates: $(VERIF_CELLS)/liberty_cells.v $(VERIF_CELLS)/extra_cells.v tb/cells/asap7_icg.v $(MACRO_MODELS) tb/mlse_reset_x_tb.sv
	@mkdir -p $(RESET_X)
	@for netlist in $(ENGINE_NETLIST) $(CLUSTER_NETLIST); do \
	  test -s $$netlist || { echo "FAIL reset_x: netlist $$netlist missing"; exit 1; }; done
	@$(IVERILOG) -o $(RESET_X)/gates.vvp -s mlse_reset_x_tb $^ $(ENGINE_NETLIST) $(CLUSTER_NETLIST) \
	  > $(RESET_X)/gates_compile.log 2>&1 || { tail -n 20 $(RESET_X)/gates_compile.log; exit 1; }
	@vvp -n $(RESET_X)/gates.vvp > $(RESET_X)/gates.log 2>&1 || { grep -E "^(unknown|fault|FAIL)" $(RESET_X)/gates.log | tail -n 12; exit 1; }
	@grep "^PASS reset_x" $(RESET_X)/gates.log

# the deskew and backpressure runs replay low-noise cases with a delay added to both lanes and
# keep their expected beats, which holds only while the model decides those replays alike
COMMON_DELAYS := [("deskew_mixed", 10, 10), ("streams", 20, 20), ("streams", 32, 32), ("random", 16, 16), ("streams", 16, 16)]
ONE_LANE_DELAY := [("random", 8, 0)]

define common_delay
( cd model && python3 -c 'import make_cases, mlse; \
  cases = {case.name: case for case in make_cases.all_cases()}; \
  replays = $(1); \
  [cases[name].build() for name in {name for name, extra_a, extra_b in replays}]; \
  changed = [(name, extra_a, extra_b) for name, extra_a, extra_b in replays \
    if mlse.run_case(cases[name].beats, cases[name].delay_a + extra_a, cases[name].delay_b + extra_b, \
                     lambda window, name=name: cases[name].tap_sets[0])[0] != cases[name].outputs[0]]; \
  print("%s common_delay: %d of %d replays decide other than their case (limit 0)%s" \
        % ("FAIL" if changed else "PASS", len(changed), len(replays), " " + str(changed) if changed else "")); \
  exit(1 if changed else 0)' )
endef

common-delay:
	@$(call common_delay,$(COMMON_DELAYS))

# a delay on one lane alone must change the decisions of random
common-delay-bad:
	@if $(call common_delay,$(ONE_LANE_DELAY)); then echo "common_delay passed a delay on one lane"; exit 1; fi
	@echo "common_delay failed on a delay on one lane, as intended"

# one-line faults in the RTL that the bench must catch, each built and played in a copy of the RTL
# beside the RTL as it stands; with a change of a comment alone the check must fail
BENCH_FAULTS := $(VERIF)/bench_faults

bench-faults:
	@python3 tb/bench_faults.py $(BENCH_FAULTS)/listed

bench-faults-bad:
	@mkdir -p $(BENCH_FAULTS)
	@if python3 tb/bench_faults.py $(BENCH_FAULTS)/no_op --no-op > $(BENCH_FAULTS)/no_op.txt 2>&1; then \
	  cat $(BENCH_FAULTS)/no_op.txt; echo "bench_faults passed on a change of a comment alone"; exit 1; fi
	@cat $(BENCH_FAULTS)/no_op.txt
	@grep -q "^FAIL bench_faults: comment_only not caught with the expected message$$" $(BENCH_FAULTS)/no_op.txt \
	  || { echo "bench_faults failed on a change of a comment alone, but for another reason"; exit 1; }
	@echo "bench_faults failed on a change that no run can show, as intended"
