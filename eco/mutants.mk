# release 1.2: deliberate bugs in the patched register file, each of which the bench must catch
SIGNOFF ?= signoff
ECO_MUTANT_DIR = build/eco/mutant
ECO_MUTANT_CONFIG = signoff/asmara_tdc_eco.toml
ECO_MUTANT_SEDS = $(sort $(wildcard eco/mutants/*.sed))

.PHONY: eco-mutants

# A mutant counts as caught only when the verdict is SIGNOFF FAIL and some bench run ended in
# BENCH FAIL, so that a build error or a bad configuration is never taken for a catch.
eco-mutants: $(ECO_DESIGN) $(ECO_MUTANT_SEDS)
	@test -n "$(ECO_MUTANT_SEDS)" || { echo "eco-mutants: no eco/mutants/*.sed" >&2; exit 2; }
	@survivors=""; \
	for sed_file in $(ECO_MUTANT_SEDS); do \
	  name=$$(basename $$sed_file .sed); \
	  copy=$(ECO_MUTANT_DIR)/$$name; \
	  out=build/signoff/eco-mutant-$$name; \
	  rm -rf $$copy; \
	  mkdir -p $(ECO_MUTANT_DIR); \
	  cp -r $(ECO_SRC) $$copy || exit 1; \
	  sed -i -f $$sed_file $$copy/rtl/regfile.sv || exit 1; \
	  if cmp -s $(ECO_SRC)/rtl/regfile.sv $$copy/rtl/regfile.sv; then \
	    echo "eco-mutants: $$sed_file changes nothing in rtl/regfile.sv" >&2; exit 1; \
	  fi; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda f: sys.argv[3] + f[len(sys.argv[2]):] if f.startswith(sys.argv[2]) else f; \
	    d["files"] = [move(f) for f in d["files"]]; \
	    d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    d["model"] = move(d["model"]); \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $$copy/design.json $(ECO_SRC)/ $$copy/ || exit 1; \
	  ! grep -q '$(ECO_SRC)/' $$copy/design.json || exit 1; \
	  echo "eco-mutants: $$name"; \
	  $(SIGNOFF) run $(ECO_MUTANT_CONFIG) --only bench -D src=$$copy -j 8 --out $$out > $$copy.log 2>&1; \
	  tail -n 1 $$copy.log; \
	  if tail -n 1 $$copy.log | grep -q '^SIGNOFF FAIL' && python3 -c 'import json, sys; \
	      bench = json.load(open(sys.argv[1]))["checks"]["bench"]; \
	      runs = [i for i in bench["items"] if i["name"].startswith("run/") and i["status"] == "fail"]; \
	      sys.exit(0 if bench["status"] == "fail" and any(i["text"].startswith("BENCH FAIL") for i in runs) else 1)' \
	      $$out/report.json; then \
	    echo "eco-mutants: $$name caught"; \
	  else \
	    echo "eco-mutants: $$name SURVIVED or did not run (see $$copy.log)"; \
	    survivors="$$survivors $$name"; \
	  fi; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco-mutants: not caught:$$survivors" >&2; exit 1; fi; \
	echo "eco-mutants: all $(words $(ECO_MUTANT_SEDS)) mutants caught"
