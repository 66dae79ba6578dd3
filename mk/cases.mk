# REVISION 1 CASES
# The rev1 cases (tests/cases/rev1_*) are written by the model's generator. They are
# generated again into the build folder and must match the committed files exactly.
CASES_OUT = build/cases
CASES_SPOILED = build/cases-spoiled
CASES_GEN = python3 model/gen_rev1_cases.py

.PHONY: cases cases-selftest

cases:
	rm -rf $(CASES_OUT)
	$(CASES_GEN) --out $(CASES_OUT)
	$(CASES_GEN) --compare tests/cases $(CASES_OUT)

# The combined weight of one trusted word lowered by 1 in a copy of the committed cases.
cases-selftest: cases
	rm -rf $(CASES_SPOILED)
	mkdir -p $(CASES_SPOILED)
	cp tests/cases/rev1_*.stim tests/cases/rev1_*.exp $(CASES_SPOILED)/
	awk '!done && NF == 8 && $$1 !~ /^#/ && $$8 > 1 { $$8 -= 1; done = 1 } { print }' \
	  tests/cases/rev1_read_registers.exp > $(CASES_SPOILED)/rev1_read_registers.exp
	! cmp -s tests/cases/rev1_read_registers.exp $(CASES_SPOILED)/rev1_read_registers.exp
	scripts/expect_fail.sh 'cases: FAIL rev1_read_registers.exp: 1 of [0-9]+ lines differ' \
	  $(CASES_GEN) --compare $(CASES_SPOILED) $(CASES_OUT)
