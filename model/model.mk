# Reference model: loop figures and case files

.PHONY: model-loop cases
model-loop:
	python3 -B model/loop_study.py --jobs 3

cases:
	python3 -B model/gen_cases.py --out tests/cases
