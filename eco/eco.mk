# ----------------------------------------------------------------------------
# eco.mk  QP step ECO: patched sources and their bench
# ----------------------------------------------------------------------------

ECO_PATCH  := eco/qpstep.patch
ECO_SRC    := build/eco/src
ECO_SIM    := build/eco/sim
ECO_BASE   := build/eco/unpatched
ECO_CASES  := build/eco/cases
ECO_SOURCES = rtl model tb tests sim design.json

ECO_DESIGN    = $(ECO_SRC)/design.json
ECO_BENCH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DESIGN))
ECO_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                  $(ECO_DESIGN))
ECO_RUNS      = $(shell python3 -c 'import json, sys; \
                  print("\n".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                  $(ECO_DESIGN))

# The runs that the patch adds, without the case folder
ECO_NEW_RUNS  = $(shell python3 -c 'import json, sys; \
                  runs = [json.load(open(f))["bench"]["plusargs"] for f in sys.argv[1:]]; \
                  print("\n".join(a.split(" +cases=")[0].replace(" ", ",") for a in runs[0] if a.split(" +cases=")[0] not in runs[1]))' \
                  $(ECO_DESIGN) design.json)

.PHONY: eco-src eco-sim eco-unpatched

# ============================================================================
# Patched sources
# ============================================================================

# Sign-off runs from the repository's root, so the copy's design.json and
# file list name their files from there, and every run of its bench reads
# the copy's cases. A patch that needs an offset or leaves a hunk out fails,
# and so do cases that the patched generator does not write again exactly.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	@patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; echo "eco-src: $(ECO_PATCH) does not apply"; exit 1; }
	@! grep -i 'offset\|fuzz' $(ECO_SRC)/patch.log || { echo "eco-src: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@grep -c '^patching file' $(ECO_SRC)/patch.log | sed 's/$$/ files patched/'
	@python3 -c 'import json, sys; \
	  root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); bench = design["bench"]; \
	  design["files"] = [root + "/" + f for f in design["files"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  bench["files"] = [root + "/" + f for f in bench["files"]]; \
	  bench["data"] = [root + "/" + f for f in bench["data"]]; \
	  bench["plusargs"] = [a + " +cases=" + root + "/tests/cases" for a in bench["plusargs"]]; \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SRC)
	sed -i 's#^\(rtl\|sim\)/#$(ECO_SRC)/&#' $(ECO_SRC)/sim/rtl.f
	@echo "$(ECO_SRC)/design.json and sim/rtl.f name their files from the repository root"
	python3 $(ECO_SRC)/model/mdu_model.py --selftest
	rm -rf $(ECO_CASES)
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_CASES).log
	diff -r -q $(ECO_CASES) $(ECO_SRC)/tests/cases || { echo "eco-src: the patched cases are not the patched generator's"; exit 1; }

# ============================================================================
# Bench
# ============================================================================

# As the base's sim target, on the copy's design.json
eco-sim: eco-src
	@mkdir -p $(ECO_SIM)
	verilator --binary --timing -Wno-fatal -j $(SIM_JOBS) --timescale $(TIMESCALE) --top-module $(ECO_BENCH_TOP) \
	  -f $(ECO_SRC)/sim/rtl.f $(ECO_FILES) $(ECO_SRC)/$(BENCH_BIND) --Mdir $(ECO_SIM) -o $(ECO_BENCH_TOP)
	@status=0; for run in $(ECO_RUNS); do \
	  args=$${run//,/ }; log=$(ECO_SIM)/$$(echo $${run%%,+cases=*} | tr -c 'a-z0-9\n' _ | sed 's/^_*//').log; \
	  $(ECO_SIM)/$(ECO_BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(sed '/^- .*Verilog \$$finish/q' $$log | grep -v '^- ' | tail -n 1); \
	  checks=$$(grep -c '^\(RECON\|FREEZE\) CHECK ' $$log); \
	  if [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$args: $$last"; status=1; \
	  elif [ "$$checks" != 2 ]; then echo "FAIL $$args: bound checks missing"; status=1; \
	  else echo "PASS $$args $$(grep -h '^\(RECON\|FREEZE\) CHECK ' $$log | tr '\n' ' ')"; fi; \
	done; exit $$status

# The released RTL and bench on the runs that the patch adds. Each must
# stop on a decision that differs from the model, else the new cases do
# not see the change. The bound checks are left out, as in sign-off's
# bench, because they stop a run on the first reconstructed block that
# differs, before its decision is compared.
eco-unpatched: eco-src
	@mkdir -p $(ECO_BASE)
	verilator --binary --timing -Wno-fatal -j $(SIM_JOBS) --timescale $(TIMESCALE) --top-module $(BENCH_TOP) \
	  -f sim/rtl.f $(BENCH_FILES) --Mdir $(ECO_BASE) -o $(BENCH_TOP)
	@status=0; runs="$(ECO_NEW_RUNS)"; [ -n "$$runs" ] || { echo "eco-unpatched: the patch adds no run"; exit 1; }; \
	for run in $$runs; do \
	  args=$${run//,/ }; log=$(ECO_BASE)/$$(echo $$run | tr -c 'a-z0-9\n' _ | sed 's/^_*//').log; \
	  $(ECO_BASE)/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(sed '/^- .*Verilog \$$finish/q' $$log | grep -v '^- ' | tail -n 1); \
	  if grep -q 'differs from the model' $$log; then echo "FAILS AS EXPECTED $$args: $$(grep -m1 'BENCH FAIL' $$log)"; \
	  else echo "NOT CAUGHT $$args: $$last"; status=1; fi; \
	done; exit $$status
