# ==================================================================
# ci.mk   Test, CI and sign-off targets of dmttx_lane
# ==================================================================

.PHONY: ci
ci:
	@echo "ci: not yet assembled"; exit 1
