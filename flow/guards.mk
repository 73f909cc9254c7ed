# FLOW GUARDS
# Each bad case runs one stage on a copy of its scripts, constraints and input
# layout in build/guards, and must be stopped by that stage's own guard with
# the message that tests/cases/flow_bad/cases.txt gives. A .sed case edits the
# SDC or the stage script that the table names, and a .tcl case is sourced
# just before the stage calls its guard.
GUARD_DIR := build/guards
GUARD_CASES := tests/cases/flow_bad
GUARD_SCRIPTS := common settings guards check_clocks

.PHONY: check-guards-bad
check-guards-bad: $(PNR_DIR)/3_scan_swap.odb
	rm -rf $(GUARD_DIR)
	mkdir -p $(GUARD_DIR)
	@test -n "$$(grep -v '^#' $(GUARD_CASES)/cases.txt)"
	@while read -r stage edits case message; do \
	  [[ -z $$stage || $$stage == \#* ]] && continue; \
	  name=$${case%.*}; dir=$(GUARD_DIR)/$$name; \
	  mkdir -p $$dir/flow; \
	  for script in $(GUARD_SCRIPTS) $$stage; do cp flow/$$script.tcl $$dir/flow/; done; \
	  cp constraints/func.sdc constraints/shift.sdc $$dir/; \
	  mkdir -p $$dir/constraints; cp $(GRADE_TABLE) $$dir/constraints/; \
	  case $$stage in \
	    power) cp $(PNR_DIR)/1_floorplan.odb $$dir/;; \
	    scan_swap) cp $(PNR_DIR)/2_power.odb $$dir/;; \
	    global_place) cp $(PNR_DIR)/3_scan_swap.odb $$dir/;; \
	  esac; \
	  case $$edits:$$case in \
	    func:*.sed|shift:*.sed) original=constraints/$$edits.sdc; edited=$$dir/$$edits.sdc; \
	      sed -f $(GUARD_CASES)/$$case $$original > $$edited;; \
	    stage:*.sed) original=flow/$$stage.tcl; edited=$$dir/flow/$$stage.tcl; \
	      sed -f $(GUARD_CASES)/$$case $$original > $$edited;; \
	    stage:*.tcl) original=flow/$$stage.tcl; edited=$$dir/flow/$$stage.tcl; \
	      sed "/^check_\(macro_placement\|supplies\|endpoints\)\b/i source $(GUARD_CASES)/$$case" \
	          $$original > $$edited;; \
	    *) echo "$$name: cannot apply a $$case case to $$edits"; exit 1;; \
	  esac; \
	  cmp -s $$original $$edited && { echo "$$name: the case changes nothing"; exit 1; }; \
	  if MODE=func GRADE=$(SDC_GRADE) PNR_RESULTS=$$dir PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$$dir/func.sdc \
	      PNR_SHIFT_SDC=$$dir/shift.sdc taskset -c $(PNR_CPUS) $(PNR_SCRIPT) $$dir/flow/$$stage.tcl \
	      > $$dir/$$stage.log 2>&1; then \
	    echo "$$name: accepted by $$stage"; exit 1; \
	  fi; \
	  error=$$(grep -m 1 '^Error: ' $$dir/$$stage.log); \
	  grep -Eq "$$message" <<< "$$error" \
	      || { echo "$$name: $$stage stopped without its guard message"; tail -n 5 $$dir/$$stage.log; exit 1; }; \
	  echo "$$name: stopped in $$stage, $$(sed 's/^Error: [^,]*, [0-9]* //' <<< "$$error")"; \
	done < $(GUARD_CASES)/cases.txt
