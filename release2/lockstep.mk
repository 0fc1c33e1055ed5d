# Lockstep bench of release 1.4 against the 2.0 copy

LOCKSTEP = $(R2)/lockstep
LOCKSTEP_REF = $(LOCKSTEP)/baseline14
LOCKSTEP_CELLS = $(LOCKSTEP)/rtl_cells.v
LOCKSTEP_BENCH = tests/cases/lockstep/lockstep_memory_fill.sv tests/cases/lockstep/tb_lockstep.sv
LOCKSTEP_FILES = -f $(LOCKSTEP_REF)/files.f $(MACRO_MODELS) $(LOCKSTEP_CELLS) $(LOCKSTEP_BENCH)
LOCKSTEP_WALL_S = 300
R2_FAULTS = $(R2)/faults
R2_FAULT_NAMES = lane_stage read_late forward_qualifier

# Runs as phase:seed
LOCKSTEP_RUNS = workload:1 workload:2 workload:3 workload:4 same_bin:1 same_bin:2 same_bin:3 \
	axi_traffic:1 axi_traffic:2 axi_traffic:3 axi_traffic:4 axi_traffic:5 auto_table:1 auto_table:2 auto_table:3 \
	capture_error:1 capture_error:2 capture_error:3 resets:1 resets:2 resets:3 resets:4 resets:5 resets:6 \
	pass_boundary:1 pass_boundary:2 pass_boundary:3

.PHONY: r2-lockstep r2-lockstep-faults

# Copy of 1.4 with every module renamed, the baseline of 2.0
$(LOCKSTEP_REF)/files.f: $(ECO4_DESIGN) release2/prefix_modules.py
	rm -rf $(LOCKSTEP_REF)
	python3 release2/prefix_modules.py --prefix baseline_ $(ECO4_RTL_LIST) $(LOCKSTEP_REF)

$(LOCKSTEP_CELLS): scripts/cell_models.py rtl/clock_gate.sv
	mkdir -p $(@D)
	python3 scripts/cell_models.py $@ rtl/clock_gate.sv

# Faulty copies: the 2.0 copy with one patch of release2/faults
$(R2_FAULTS)/%/rtl/files.f: release2/faults/%.patch $(R2_DESIGN)
	rm -rf $(R2_FAULTS)/$*
	mkdir -p $(R2_FAULTS)/$*
	cp -r $(R2_SRC)/. $(R2_FAULTS)/$*/
	patch -p1 --no-backup-if-mismatch -s -d $(R2_FAULTS)/$* < $<
	sed -e 's|^$(R2_SRC)/rtl/|$(R2_FAULTS)/$*/rtl/|' $(R2_RTL_LIST) > $@

# Run every phase against one RTL list
# $(call lockstep_runs,RTL_LIST,LOG_DIR) writes one line a run to LOG_DIR/results.txt: phase, seed, verdict,
# exit status and milliseconds. The verdict is pass (exit 0 and a last line LOCKSTEP PASS), mismatch (a last line
# LOCKSTEP FAIL after at least one MISMATCH line) or broken (anything else, a bench error included).
define lockstep_runs
	rm -rf $(2)
	mkdir -p $(2)
	@for run in $(LOCKSTEP_RUNS); do \
		phase=$${run%:*}; seed=$${run#*:}; log=$(2)/$$phase.$$seed.log; \
		start=$$(date +%s%N); \
		$(call lockstep_sim,tb_lockstep,$(LOCKSTEP_FILES) -f $(1),+phase=$$phase +seed=$$seed,$$log,$(LOCKSTEP_WALL_S)); \
		status=$$?; \
		took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(tail -1 $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "LOCKSTEP PASS" ] && ! grep -q "BENCH ERROR" $$log; then \
			verdict=pass; \
		elif [ $$status -ne 0 ] && [ "$$last" = "LOCKSTEP FAIL" ] && grep -q "MISMATCH" $$log \
			&& ! grep -q "BENCH ERROR" $$log; then \
			verdict=mismatch; \
		else \
			verdict=broken; \
		fi; \
		echo "$$phase $$seed $$verdict $$status $$took" >> $(2)/results.txt; \
		echo "lockstep: $$phase seed $$seed: $$verdict, status $$status, $$took ms"; \
		if [ $$verdict != pass ]; then grep -m 3 "MISMATCH\|BENCH ERROR" $$log; tail -2 $$log; fi; \
	done
endef

# The 2.0 copy must match 1.4 in every run
r2-lockstep: $(R2_DESIGN) $(LOCKSTEP_REF)/files.f $(LOCKSTEP_CELLS)
	$(call lockstep_runs,$(R2_RTL_LIST),$(LOCKSTEP)/runs)
	@total=$$(awk '{ sum += $$5 } END { print sum }' $(LOCKSTEP)/runs/results.txt); \
	runs=$$(wc -l < $(LOCKSTEP)/runs/results.txt); \
	passed=$$(awk '$$3 == "pass"' $(LOCKSTEP)/runs/results.txt | wc -l); \
	echo "r2-lockstep: $$passed of $$runs runs passed in $$total ms, logs in $(LOCKSTEP)/runs"; \
	[ $$runs -eq $(words $(LOCKSTEP_RUNS)) ] && [ $$passed -eq $$runs ] || { echo "r2-lockstep: FAILED"; exit 1; }

# Each faulty copy must fail at least one run on a mismatch, and no run may break
# The runs of the copies go one after the other, to keep to the threads of one run.
$(R2_FAULTS)/%/runs/results.txt: $(R2_FAULTS)/%/rtl/files.f $(LOCKSTEP_REF)/files.f $(LOCKSTEP_CELLS) tools_force
	$(call lockstep_runs,$(R2_FAULTS)/$*/rtl/files.f,$(R2_FAULTS)/$*/runs)

.NOTPARALLEL: r2-lockstep-faults

r2-lockstep-faults: $(foreach fault,$(R2_FAULT_NAMES),$(R2_FAULTS)/$(fault)/runs/results.txt)
	@failed=""; \
	for fault in $(R2_FAULT_NAMES); do \
		results=$(R2_FAULTS)/$$fault/runs/results.txt; \
		caught=$$(awk '$$3 == "mismatch" { printf " %s:%s", $$1, $$2 }' $$results); \
		broken=$$(awk '$$3 == "broken" { printf " %s:%s", $$1, $$2 }' $$results); \
		runs=$$(wc -l < $$results); \
		if [ $$runs -ne $(words $(LOCKSTEP_RUNS)) ] || [ -n "$$broken" ] || [ -z "$$caught" ]; then \
			echo "r2-lockstep-faults: $$fault NOT caught (caught by:$${caught:- none}, broken:$${broken:- none})"; \
			failed="$$failed $$fault"; \
		else \
			echo "r2-lockstep-faults: $$fault caught by$$caught"; \
			for run in $$caught; do \
				log=$(R2_FAULTS)/$$fault/runs/$${run%:*}.$${run#*:}.log; \
				echo "  $$run: $$(grep -m 1 MISMATCH $$log | sed 's/^lockstep: //')"; \
			done; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "r2-lockstep-faults: FAILED for$$failed"; exit 1; fi; \
	echo "r2-lockstep-faults: the bench failed on every fault"
