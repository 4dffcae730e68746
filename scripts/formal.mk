# FORMAL PROOFS
# These run outside CI. The write FIFO's discard proof takes about half an
# hour on one core, with sby, yosys-abc and yices, and the proofs of the
# top's two mutant survivors about 8 minutes with the same tools.
.PHONY: prove-wr-fifo-discard prove-survivors

prove-wr-fifo-discard:
	bash scripts/prove_wr_fifo_discard.sh

prove-survivors:
	bash scripts/prove_survivors.sh
