# line and branch coverage of every testbench run

.PHONY: coverage

coverage:
	signoff run signoff/tte.toml --only coverage --out build/signoff-coverage
