# Formal proofs (included from the Makefile, which sets ROOT)

.PHONY: operand-bus-proof

# The operand bus multicycle path and the tiles' result protocol that it rests on, proven for all
# time by SymbiYosys (formal/operand_bus.sby, formal/operand_link.sby)
operand-bus-proof:
	$(ROOT)/scripts/operand_bus_proof.sh
