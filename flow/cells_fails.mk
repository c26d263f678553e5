# Cell count check on a database short of the planned size

# The placed database lacks the clock trees and the hold buffers, about 10,000 cells
FEW_CELLS_DB ?= $(B)/place.odb

own-cells-fails:
	@mkdir -p $(OWN_SCRATCH)
	@echo "own-cells-fails: $(FEW_CELLS_DB)"
	@$(call expect_miss,CHECK_DB=$(FEW_CELLS_DB) CHECK_REPORT=$(OWN_SCRATCH)/few_cells.txt \
	  $(OWN_OPENROAD) flow/check_cells.tcl,few_cells,placed_cells)

.PHONY: own-cells-fails
