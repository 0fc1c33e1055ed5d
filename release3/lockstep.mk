# Lockstep bench of release 1.5 against the 3.0 copy

R3_LOCKSTEP = $(R3)/lockstep
R3_LOCKSTEP_BENCH = tests/cases/lockstep/lockstep_memory_fill.sv tests/cases/lockstep/lockstep_rows.sv \
	tests/cases/lockstep/tb_lockstep.sv
R3_LOCKSTEP_FILES = -f $(R3_LOCKSTEP_REF)/files.f $(MACRO_MODELS) $(LOCKSTEP_CELLS) $(R3_LOCKSTEP_BENCH)
R3_LOCKSTEP_PLUSARGS = +core_ns=0.8138 +release=3.0
R3_LOCKSTEP_WALL_S = 300
# Each run keeps two threads busy, its simulation thread and its build thread, so THREADS (at most 4) gives half
# as many runs at a time
R3_LOCKSTEP_JOBS = $(shell threads=$(THREADS); echo $$(( threads < 4 ? (threads < 2 ? 1 : threads / 2) : 2 )))
R3_FAULTS = $(R3_LOCKSTEP)/faults
R3_FAULT_NAMES = slot_select read_early last_row_write partial_row_write

# Runs as phase:seed: those of 2.0, then window reads at the first and last rows (one window word a seed), and
# captures and second passes ended in one slot cycle (seeds 1 to 8 at ALIGN 0 with a second pass, 9 to 16 at 13)
R3_LOCKSTEP_RUNS = $(LOCKSTEP_RUNS) row_edges:1 row_edges:2 row_edges:3 row_edges:4 \
	$(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16,early_end:$(seed))

.PHONY: r3-lockstep r3-lockstep-faults

# Copy of 1.5 with every module renamed, the baseline of 3.0, which carries 1.5's reset crossings
R3_LOCKSTEP_REF = $(R3_LOCKSTEP)/baseline15

$(R3_LOCKSTEP_REF)/files.f: $(ECO5_DESIGN) release2/prefix_modules.py
	rm -rf $(R3_LOCKSTEP_REF)
	python3 release2/prefix_modules.py --prefix baseline_ $(ECO5_RTL_LIST) $(R3_LOCKSTEP_REF)

# Faulty copies: the 3.0 copy with one patch of release3/faults
# Each copy is kept after its runs, so that a run can be repeated on it by hand.
.PRECIOUS: $(R3_FAULTS)/%/rtl/files.f

$(R3_FAULTS)/%/rtl/files.f: release3/faults/%.patch $(R3_DESIGN)
	rm -rf $(R3_FAULTS)/$*
	mkdir -p $(R3_FAULTS)/$*
	cp -r $(R3_SRC)/. $(R3_FAULTS)/$*/
	patch -p1 --no-backup-if-mismatch -s -d $(R3_FAULTS)/$* < $<
	sed -e 's|^$(R3_SRC)/rtl/|$(R3_FAULTS)/$*/rtl/|' $(R3_RTL_LIST) > $@

# One run, given as phase:seed in $1 of the shell
# $(call R3_LOCKSTEP_RUN,RTL_LIST,LOG_DIR) writes the line of lockstep_runs to LOG_DIR/PHASE.SEED.result, with the
# same verdicts. It holds no single quote, since it runs inside sh -c '...'.
define R3_LOCKSTEP_RUN
phase=$${1%:*}; seed=$${1#*:}; log=$(2)/$$phase.$$seed.log; \
start=$$(date +%s%N); \
$(call lockstep_sim,tb_lockstep,$(R3_LOCKSTEP_FILES) -f $(1),+phase=$$phase +seed=$$seed $(R3_LOCKSTEP_PLUSARGS),$$log,$(R3_LOCKSTEP_WALL_S)); \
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
echo "$$phase $$seed $$verdict $$status $$took" > $(2)/$$phase.$$seed.result; \
echo "lockstep: $$phase seed $$seed: $$verdict, status $$status, $$took ms"; \
if [ $$verdict != pass ]; then grep -m 3 "MISMATCH\|BENCH ERROR" $$log; tail -2 $$log; fi
endef

# Every run against one RTL list, R3_LOCKSTEP_JOBS at a time
# $(call R3_LOCKSTEP_SET,RTL_LIST,LOG_DIR) writes LOG_DIR/results.txt in the order of R3_LOCKSTEP_RUNS, a run
# without a result line counting as broken, and the wall time in milliseconds to LOG_DIR/wall_ms.
define R3_LOCKSTEP_SET
	rm -rf $(2)
	mkdir -p $(2)
	@start=$$(date +%s%N); \
	printf '%s\n' $(R3_LOCKSTEP_RUNS) | xargs -n 1 -P $(R3_LOCKSTEP_JOBS) sh -c '$(call R3_LOCKSTEP_RUN,$(1),$(2))' sh; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(2)/wall_ms
	@for run in $(R3_LOCKSTEP_RUNS); do \
		phase=$${run%:*}; seed=$${run#*:}; \
		cat $(2)/$$phase.$$seed.result 2>/dev/null || echo "$$phase $$seed broken none 0"; \
	done > $(2)/results.txt
endef

# The 3.0 copy must match 1.5 in every run, within the early-end rule
r3-lockstep: $(R3_DESIGN) $(R3_LOCKSTEP_REF)/files.f $(LOCKSTEP_CELLS)
	$(call R3_LOCKSTEP_SET,$(R3_RTL_LIST),$(R3_LOCKSTEP)/runs)
	@total=$$(awk '{ sum += $$5 } END { print sum }' $(R3_LOCKSTEP)/runs/results.txt); \
	runs=$$(wc -l < $(R3_LOCKSTEP)/runs/results.txt); \
	passed=$$(awk '$$3 == "pass"' $(R3_LOCKSTEP)/runs/results.txt | wc -l); \
	echo "r3-lockstep: $$passed of $$runs runs passed in $$(cat $(R3_LOCKSTEP)/runs/wall_ms) ms of wall time" \
		"($$total ms summed, $(R3_LOCKSTEP_JOBS) at a time), logs in $(R3_LOCKSTEP)/runs"; \
	[ $$runs -eq $(words $(R3_LOCKSTEP_RUNS)) ] && [ $$passed -eq $$runs ] || { echo "r3-lockstep: FAILED"; exit 1; }

# Each faulty copy must fail at least one run on a mismatch, and no run may break
# The copies go one after the other, each with R3_LOCKSTEP_JOBS runs at a time.
$(R3_FAULTS)/%/runs/results.txt: $(R3_FAULTS)/%/rtl/files.f $(R3_LOCKSTEP_REF)/files.f $(LOCKSTEP_CELLS) tools_force
	$(call R3_LOCKSTEP_SET,$(R3_FAULTS)/$*/rtl/files.f,$(R3_FAULTS)/$*/runs)

.NOTPARALLEL: r3-lockstep-faults

r3-lockstep-faults: $(foreach fault,$(R3_FAULT_NAMES),$(R3_FAULTS)/$(fault)/runs/results.txt)
	@failed=""; \
	for fault in $(R3_FAULT_NAMES); do \
		results=$(R3_FAULTS)/$$fault/runs/results.txt; \
		caught=$$(awk '$$3 == "mismatch" { printf " %s:%s", $$1, $$2 }' $$results); \
		broken=$$(awk '$$3 == "broken" { printf " %s:%s", $$1, $$2 }' $$results); \
		runs=$$(wc -l < $$results); \
		if [ $$runs -ne $(words $(R3_LOCKSTEP_RUNS)) ] || [ -n "$$broken" ] || [ -z "$$caught" ]; then \
			echo "r3-lockstep-faults: $$fault NOT caught (caught by:$${caught:- none}, broken:$${broken:- none})"; \
			failed="$$failed $$fault"; \
		else \
			echo "r3-lockstep-faults: $$fault caught by $$(echo $$caught | wc -w) of $$runs runs" \
				"in $$(cat $(R3_FAULTS)/$$fault/runs/wall_ms) ms:$$caught"; \
			for run in $$caught; do \
				log=$(R3_FAULTS)/$$fault/runs/$${run%:*}.$${run#*:}.log; \
				echo "  $$run: $$(grep -m 1 MISMATCH $$log | sed 's/^lockstep: //')"; \
			done; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "r3-lockstep-faults: FAILED for$$failed"; exit 1; fi; \
	echo "r3-lockstep-faults: the bench failed on every fault"
