ENGINE_NETLIST ?= $(ENGINE)/6_final.v
CLUSTER_NETLIST ?= $(CLUSTER)/6_final.v
ENGINE_SPEF ?= $(ENGINE)/6_final.spef
CLUSTER_SPEF ?= $(CLUSTER)/6_final.spef
FLAT_STAGE ?= final
# final netlists take the port reference of the top's stand-alone SDC
FLAT_HANDOFF ?= $(HANDOFF)/mlse_cluster
SCAN_SHIFT_OUT ?= build/scan_shift
FLAT_OUT ?= $(CLUSTER)/flat
FLAT_BAD_OUT ?= build/flat_timing_bad
NETLIST_THREADS ?= 4

SCAN_MODELS = tb/cells/ICGx1_ASAP7_75t_L.v tb/macros/*.sv

.PHONY: scan-shift-engine scan-shift-cluster scan-shift-bad flat-timing flat-timing-bad

scan-shift-engine:
	THREADS=$(NETLIST_THREADS) checks/scan_shift.sh mlse_engine $(SCAN_SHIFT_OUT)/mlse_engine $(ENGINE_NETLIST)

scan-shift-cluster:
	THREADS=$(NETLIST_THREADS) checks/scan_shift.sh mlse_cluster $(SCAN_SHIFT_OUT)/mlse_cluster \
	  $(ENGINE_NETLIST) $(CLUSTER_NETLIST)

# two broken copies of the engine netlist: a scan input moved to a functional
# net, and two flops of different chains that trade scan inputs. Each must fail
# in the trace and in the simulation of the chain it breaks
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_OUT)/bad
	@CELL_MODELS=$(SCAN_SHIFT_OUT)/bad/cells.v $(YOSYS) -c checks/scan_shift_cells.tcl
	@for fault in reconnect swap; do \
	  PYTHONDONTWRITEBYTECODE=1 python3 checks/scan_shift_break.py $(ENGINE_NETLIST) $(SCAN_SHIFT_OUT)/bad/$$fault.v \
	    --top mlse_engine --fault $$fault --models $(SCAN_SHIFT_OUT)/bad/cells.v $(SCAN_MODELS) || exit 1; \
	  if THREADS=$(NETLIST_THREADS) checks/scan_shift.sh mlse_engine $(SCAN_SHIFT_OUT)/bad/$$fault \
	    $(SCAN_SHIFT_OUT)/bad/$$fault.v > $(SCAN_SHIFT_OUT)/bad/$$fault.log 2>&1; then \
	    echo "scan shift passed the $$fault fault"; exit 1; fi; \
	  grep -E "^FAIL (trace chain|scan chain)" $(SCAN_SHIFT_OUT)/bad/$$fault.log; \
	  chains=$$(if [ $$fault = reconnect ]; then echo 1; else echo "0 2"; fi); \
	  for chain in $$chains; do \
	    grep -q "^FAIL trace chain $$chain:" $(SCAN_SHIFT_OUT)/bad/$$fault.log || { echo "trace missed chain $$chain"; exit 1; }; \
	    grep -q "^FAIL scan chain $$chain:" $(SCAN_SHIFT_OUT)/bad/$$fault.log || { echo "simulation missed chain $$chain"; exit 1; }; \
	  done; \
	  echo "scan shift failed on the $$fault fault, as intended"; \
	done

flat-timing:
	ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) ENGINE_SPEF="$(ENGINE_SPEF)" \
	  CLUSTER_SPEF=$(CLUSTER_SPEF) FLAT_STAGE=$(FLAT_STAGE) FLAT_HANDOFF=$(FLAT_HANDOFF) checks/flat_timing.sh $(FLAT_OUT)

# the same run with the SPEF of engine 3 missing must fail on that file, and
# one without the top's stand-alone SDC on that file
flat-timing-bad:
	@engines=$$(grep -c "^ *mlse_engine " $(CLUSTER_NETLIST)); spefs=""; \
	for engine in $$(seq 0 $$((engines - 1))); do \
	  if [ $$engine = 3 ]; then spefs="$$spefs $(FLAT_BAD_OUT)/missing_engine_3.spef"; else spefs="$$spefs $(ENGINE_SPEF)"; fi; \
	done; \
	if ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) ENGINE_SPEF="$$spefs" \
	  CLUSTER_SPEF=$(CLUSTER_SPEF) FLAT_STAGE=final FLAT_HANDOFF=$(FLAT_HANDOFF) checks/flat_timing.sh $(FLAT_BAD_OUT) \
	  > $(FLAT_BAD_OUT).log 2>&1; then \
	  echo "flat timing passed without the SPEF of engine 3"; exit 1; fi; \
	grep -E "^FAIL" $(FLAT_BAD_OUT).log; \
	for session in "func SS" "func FF" "shift SS" "shift FF"; do \
	  grep -q "^FAIL flat $$session: no parasitics $(FLAT_BAD_OUT)/missing_engine_3.spef" $(FLAT_BAD_OUT).log \
	    || { echo "flat $$session did not fail on the missing SPEF"; exit 1; }; \
	done; \
	echo "flat timing failed without the SPEF of engine 3, as intended"; \
	if ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF) \
	  CLUSTER_SPEF=$(CLUSTER_SPEF) FLAT_STAGE=final FLAT_HANDOFF=$(FLAT_BAD_OUT)/no_handoff \
	  checks/flat_timing.sh $(FLAT_BAD_OUT)_sdc > $(FLAT_BAD_OUT)_sdc.log 2>&1; then \
	  echo "flat timing passed without the top's stand-alone SDC"; exit 1; fi; \
	grep -E "^FAIL" $(FLAT_BAD_OUT)_sdc.log; \
	for session in "func SS" "func FF" "shift SS" "shift FF"; do \
	  grep -q "^FAIL flat $$session: no stand-alone SDC $(FLAT_BAD_OUT)/no_handoff/mlse_cluster.$${session% *}.sdc" \
	    $(FLAT_BAD_OUT)_sdc.log || { echo "flat $$session did not fail without the stand-alone SDC"; exit 1; }; \
	done; \
	echo "flat timing failed without the top's stand-alone SDC, as intended"
