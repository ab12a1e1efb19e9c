# Static drop per tile instance

.PHONY: ir-instances

# Flat grid of the array, every tile cell at 1.25 times its virus power, both rails
ir-instances:
	python3 $(ROOT)/scripts/ir_instances.py --out $(BUILD)/ir_instances
