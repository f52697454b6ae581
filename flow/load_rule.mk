# source rule of the load port on every tile inside the top, with the RTL after the ECO
LOAD_RULE_JOBS ?= 4

.PHONY: check-load-rule check-load-rule-16 check-load-rule-8 check-load-rule-selftest
check-load-rule: check-load-rule-16 check-load-rule-8
check-load-rule-16 check-load-rule-8: check-load-rule-%:
	tb/run_load_rule.sh --lanes $* --jobs $(LOAD_RULE_JOBS)

# The check must fail on a copy of the top in which tile 5 sits behind 16 more load registers and tile 2 takes the
# lane of the beat before, and name exactly those two tiles.
check-load-rule-selftest:
	tb/run_load_rule.sh --lanes 16 --jobs $(LOAD_RULE_JOBS) --bad retimed_ports

CI_BENCHES += check-load-rule check-load-rule-selftest
