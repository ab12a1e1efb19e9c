# Virus power windows

.PHONY: power-windows

# Power check alone, at both levels, over the evaluation and fold windows
power-windows:
	POWER_WINDOWS_WORK=$(BUILD)/power_windows $(ROOT)/scripts/power_windows.sh
