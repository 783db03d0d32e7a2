# line and branch coverage over every bench run

.PHONY: coverage

coverage:
	signoff run signoff/tte.toml --only coverage --out build/signoff-coverage
