# SCAN SHIFT
# Either netlist may also be given as a database (.odb), from which the netlist is written first.
SCAN_SLICE_NETLIST ?= build/rsch_slice/results/6_final.v
SCAN_TOP_NETLIST ?= build/rsch_top/results/6_final.v
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) python3 tb/scan/scan_shift.py

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

scan-shift-slice:
	$(SCAN_SHIFT) --top rsch_slice --netlist $(SCAN_SLICE_NETLIST) --work build/scan/rsch_slice

scan-shift-top:
	$(SCAN_SHIFT) --top rsch_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) --work build/scan/rsch_top

# The slice with one flop cut from its chain, then with one flop left out of shift: each must fail, and for its own
# reason.
scan-shift-bad:
	mkdir -p build/scan/bad
	for case in "cut:is broken" "enable:differ from the shifted pattern"; do \
	  mode=$${case%%:*}; \
	  reason=$${case#*:}; \
	  python3 tests/cases/scan_break_chain.py --mode $$mode $(SCAN_SLICE_NETLIST) build/scan/bad/$$mode.v || exit 1; \
	  if $(SCAN_SHIFT) --top rsch_slice --netlist build/scan/bad/$$mode.v --work build/scan/bad/$$mode \
	      > build/scan/bad/$$mode.log; then \
	    echo "SCAN SHIFT FAIL: the netlist with the $$mode passed"; exit 1; \
	  fi; \
	  if ! failure=$$(grep -m1 "^SCAN SHIFT FAIL.*$$reason" build/scan/bad/$$mode.log); then \
	    echo "SCAN SHIFT FAIL: the netlist with the $$mode failed for another reason"; \
	    tail -1 build/scan/bad/$$mode.log; exit 1; \
	  fi; \
	  echo "expected: $$failure"; \
	done
