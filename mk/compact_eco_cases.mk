# ECO CASES
# The ECO's bench cases (tests/cases/rev1_*) come from the patched model. They are generated
# again into the build folder and must match the committed files exactly.
ECO_CASES_OUT = $(COMPACT_ECO_BUILD)/cases
ECO_CASES_SPOILED = $(COMPACT_ECO_BUILD)/cases-spoiled
ECO_CASES_GEN = python3 eco/compact_eco/gen_cases.py --source $(COMPACT_ECO_SOURCE)

.PHONY: eco-cases eco-cases-selftest

eco-cases: eco-source
	rm -rf $(ECO_CASES_OUT)
	$(ECO_CASES_GEN) --out $(ECO_CASES_OUT)
	$(ECO_CASES_GEN) --compare tests/cases $(ECO_CASES_OUT)

# The combined weight of one trusted word lowered by 1 in a copy of the committed cases.
eco-cases-selftest: eco-cases
	rm -rf $(ECO_CASES_SPOILED)
	mkdir -p $(ECO_CASES_SPOILED)
	cp tests/cases/rev1_*.stim tests/cases/rev1_*.exp $(ECO_CASES_SPOILED)/
	awk '!done && NF == 8 && $$1 !~ /^#/ && $$8 > 1 { $$8 -= 1; done = 1 } { print }' \
	  tests/cases/rev1_erasure.exp > $(ECO_CASES_SPOILED)/rev1_erasure.exp
	! cmp -s tests/cases/rev1_erasure.exp $(ECO_CASES_SPOILED)/rev1_erasure.exp
	scripts/expect_fail.sh 'eco-cases: FAIL rev1_erasure.exp: 1 of [0-9]+ lines differ' \
	  $(ECO_CASES_GEN) --compare $(ECO_CASES_SPOILED) $(ECO_CASES_OUT)
