# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: reset-check reset-check-demo registers-test

# Icarus from an all-X start: no control output unknown after both resets
reset-check:
	tests/reset/run

# The same check on a register block whose s_axil_rvalid has no reset must fail
reset-check-demo:
	tests/reset/run --demo

registers-test:
	tests/unit/registers/run.sh
