# TARGETS THAT SIGNOFF DOES NOT MEASURE
# Utilization, channels, SLVT share, the IR drop of both levels, the picker loop and the
# score-to-weight latency, on the final databases and the signoff output of both levels.
TARGET_THREADS ?= 3
TARGET_CHECKS := python3 scripts/check_targets.py --threads $(TARGET_THREADS) --out build/checks/targets

.PHONY: targets targets-fails targets-latency

targets:
	$(TARGET_CHECKS)

# Each check is fed one bad input and must fail on it, so that a check that passes
# everything is noticed.
targets-fails:
	$(TARGET_CHECKS) --bad

# The latency run needs only the RTL.
targets-latency:
	$(TARGET_CHECKS) --only latency
