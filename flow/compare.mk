# own checks that compare runs of the top testbench, on the variables of flow/checks.mk

.PHONY: sram-clock sram-clock-selftest rtl-compare rtl-compare-selftest

# a run's name from its plusargs, without the period; a log that passes ends in BENCH PASS and has no BENCH FAIL
run_name     = $$(echo $${args% *} | tr -d + | tr ' ' ,)
bench_passed = { [ -s $(1) ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); }
workload_run = $(bench_runs) | grep '^+test=workload '

# gated SRAM clocks against the enables on every run; the locked bench prints its BENCH PASS before the gating
# verdict, so the last line decides
SRAM_CLOCK_ARGS ?=
sram_clock_dir   = $(checks_build)/sram_clock
sram_clock_files = printf '%s\n' $(top_sources) tb/sawyer_tb.sv tests/sram_clock_tb.sv > $(sram_clock_dir)/files.f
sram_clock_run   = $(SIM_RUN) -f $(sram_clock_dir)/files.f --top sram_clock_tb --seed 1

sram-clock:
	@mkdir -p $(sram_clock_dir)
	$(sram_clock_files)
	$(bench_runs) > $(sram_clock_dir)/runs.txt
	@test -s $(sram_clock_dir)/runs.txt || { echo "sram-clock: no bench runs"; exit 1; }
	@failed=""; \
	while read -r args; do \
	  name=$(run_name); \
	  log=$(sram_clock_dir)/$$name.log; \
	  rm -f $$log; \
	  echo "== $$name"; \
	  $(sram_clock_run) $(SRAM_CLOCK_ARGS) $$args > $$log 2>&1 < /dev/null; \
	  grep '^sram ' $$log; \
	  if $(call bench_passed,$$log); then \
	    echo "pass"; \
	  else \
	    echo "FAIL, see $$log"; failed="$$failed $$name"; \
	  fi; \
	done < $(sram_clock_dir)/runs.txt; \
	if [ -n "$$failed" ]; then echo "sram-clock failed:$$failed"; exit 1; fi; \
	echo "sram-clock: every run passed"

# the workload run with the gate of u_score0's first match bank held open must fail on that bank's edges
sram_clock_fault      = 3
sram_clock_fault_sram = u_score0.u_match_mem.g_bank[0].u_sram
sram-clock-selftest:
	@mkdir -p $(sram_clock_dir)
	$(sram_clock_files)
	@args=$$($(workload_run)); \
	test -n "$$args" || { echo "sram-clock-selftest: no workload run"; exit 1; }; \
	log=$(sram_clock_dir)/selftest.log; \
	rm -f $$log; \
	$(sram_clock_run) +force_open=$(sram_clock_fault) $$args > $$log 2>&1 < /dev/null; \
	grep -E '^sram |forced open' $$log; \
	tail -n 1 $$log; \
	mismatches=$$(awk '$$2 == "$(sram_clock_fault_sram):" { print $$8 + $$11 }' $$log); \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ "$${mismatches:-0}" -gt 0 ]; then \
	  echo "sram-clock-selftest: pass, $$mismatches mismatches on $(sram_clock_fault_sram)"; \
	else \
	  echo "sram-clock-selftest: FAIL, the open gate went unseen, see $$log"; exit 1; \
	fi

# outputs of the top on every run, release 1.5's RTL against the working tree's, a line a cycle; the testbench and
# the models are the working tree's for both
RTL_COMPARE_ARGS ?=
rtl_compare_dir   = $(checks_build)/rtl_compare
release_1_5       = f1052e71065ff9878e7f09bae658877a96d508c5
release_1_5_tree  = $(rtl_compare_dir)/release_1_5
trace_sources     = $(wildcard tb/models/*.sv) tb/sawyer_tb.sv tests/rtl_trace_tb.sv
tree_files        = $(PYTHON) -c "import json, sys; [print(sys.argv[2] + '/' + name) \
                      for name in json.load(open(sys.argv[1]))['files']]" $(1) $(2)

define rtl_compare_trees
rm -rf $(release_1_5_tree)
mkdir -p $(release_1_5_tree) $(rtl_compare_dir)/old $(rtl_compare_dir)/new
git archive $(release_1_5) rtl designs/sawyer_ransac.json | tar -x -C $(release_1_5_tree)
{ $(call tree_files,$(release_1_5_tree)/designs/sawyer_ransac.json,$(release_1_5_tree)) && \
  printf '%s\n' $(trace_sources); } > $(rtl_compare_dir)/old.f
{ $(call tree_files,designs/sawyer_ransac.json,.) && printf '%s\n' $(trace_sources); } > $(rtl_compare_dir)/new.f
endef

# one run: file list, output folder, run name, plusargs, further options
trace_run = rm -f $(rtl_compare_dir)/$(2)/$(3).trace $(rtl_compare_dir)/$(2)/$(3).log; \
            $(SIM_RUN) -f $(rtl_compare_dir)/$(1).f --top rtl_trace_tb --seed 1 $(5) $(RTL_COMPARE_ARGS) \
              +trace=$(rtl_compare_dir)/$(2)/$(3).trace $(4) > $(rtl_compare_dir)/$(2)/$(3).log 2>&1 < /dev/null

# exit 0 when the traces match, 1 at the first difference or a difference in length, 2 when one is missing,
# empty or of other ports
define trace_compare
import sys

traces = []
for path in sys.argv[1:3]:
    try:
        with open(path) as trace:
            traces.append(trace.read().splitlines())
    except OSError:
        print(f"no trace {path}")
        sys.exit(2)
    if len(traces[-1]) < 2:
        print(f"empty trace {path}")
        sys.exit(2)

old, new = traces
if old[0] != new[0]:
    print("the traces name different ports")
    sys.exit(2)

ports = old[0].split()
for old_line, new_line in zip(old[1:], new[1:]):
    if old_line == new_line:
        continue
    old_values = old_line.split()
    new_values = new_line.split()
    for port, old_value, new_value in zip(ports, old_values, new_values):
        if old_value != new_value:
            print(f"{len(old) - 1} against {len(new) - 1} cycles, first difference at cycle {old_values[0]}, "
                  f"{port} {old_value} against {new_value}")
            sys.exit(1)
    print(f"{len(old) - 1} against {len(new) - 1} cycles, line of cycle {old_values[0]} differs in its fields")
    sys.exit(1)

if len(old) != len(new):
    print(f"{len(old) - 1} against {len(new) - 1} cycles, equal up to the shorter")
    sys.exit(1)
print(f"{len(old) - 1} cycles, same")
endef

rtl-compare rtl-compare-selftest: export trace_compare_script = $(trace_compare)

rtl-compare:
	$(rtl_compare_trees)
	$(bench_runs) > $(rtl_compare_dir)/runs.txt
	@test -s $(rtl_compare_dir)/runs.txt || { echo "rtl-compare: no bench runs"; exit 1; }
	@failed=""; \
	while read -r args; do \
	  name=$(run_name); \
	  $(call trace_run,old,old,$$name,$$args); \
	  $(call trace_run,new,new,$$name,$$args); \
	  result=$$($(PYTHON) -c "$$trace_compare_script" $(rtl_compare_dir)/old/$$name.trace \
	    $(rtl_compare_dir)/new/$$name.trace) || failed="$$failed $$name"; \
	  echo "$$name: $$result"; \
	  for log in $(rtl_compare_dir)/old/$$name.log $(rtl_compare_dir)/new/$$name.log; do \
	    if ! $(call bench_passed,$$log); then \
	      echo "  no BENCH PASS at the end of $$log"; failed="$$failed $$name"; \
	    fi; \
	  done; \
	done < $(rtl_compare_dir)/runs.txt; \
	if [ -n "$$failed" ]; then echo "rtl-compare failed:$$failed"; exit 1; fi; \
	echo "rtl-compare: every run the same"

# one read of lane 0's first match bank without its clock edge (GATE_FAULT) must show in the outputs
rtl-compare-selftest:
	$(rtl_compare_trees)
	@mkdir -p $(rtl_compare_dir)/fault
	@args=$$($(workload_run)); \
	test -n "$$args" || { echo "rtl-compare-selftest: no workload run"; exit 1; }; \
	$(call trace_run,old,old,workload,$$args); \
	$(call trace_run,new,fault,workload,$$args,+define+GATE_FAULT); \
	grep -h '^gate fault:' $(rtl_compare_dir)/fault/workload.log || \
	  { echo "rtl-compare-selftest: FAIL, the fault never fired, see $(rtl_compare_dir)/fault/workload.log"; exit 1; }; \
	result=$$($(PYTHON) -c "$$trace_compare_script" $(rtl_compare_dir)/old/workload.trace \
	  $(rtl_compare_dir)/fault/workload.trace); status=$$?; \
	echo "workload: $$result"; \
	if [ $$status -eq 1 ]; then \
	  echo "rtl-compare-selftest: pass, the comparison found the fault"; \
	else \
	  echo "rtl-compare-selftest: FAIL, no difference found"; exit 1; \
	fi
