# ==================================================================
# masks.mk   Mask list and spare-cell picture of release 2.2
# ==================================================================

KLAYOUT_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# ------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------
# The change in metal must leave every layer below M1 as release 2.1
# has it. The report lists each layer that differs, and the target fails
# on a base layer, a layer in one file only, another top cell or a file
# that cannot be read. It takes whatever layouts are there.
MASK_LIST_BASE   ?= $(FINAL_GDS)
MASK_LIST_NEW    ?= $(METAL_GDS)
MASK_LIST_REPORT ?= build/handoff-extra/mask_list.rpt
MASK_LIST_WORK   ?= build/tests/mask_list
MASK_LIST         = PYTHON_EXE=$(KLAYOUT_PYTHON) LAYOUT_TECH=$(LAYOUT_TECH) \
                    BUILD_DIR=$(abspath $(MASK_LIST_WORK)) tests/mask_list/run.sh

.PHONY: mask-list mask-list-bad spares-picture

mask-list:
	$(MASK_LIST) $(MASK_LIST_BASE) $(MASK_LIST_NEW) $(MASK_LIST_REPORT)

# Copies of release 2.1 with one standard cell moved by a site, one M3
# shape added, an extra layer, a renamed top cell, a truncated file, a
# missing file and a time-out. Only the added shape may pass.
mask-list-bad:
	$(MASK_LIST) --self-test $(MASK_LIST_BASE)

# ------------------------------------------------------------------
# Picture of the spare cells
# ------------------------------------------------------------------
# Release 2.2's final DEF. The spare cells stay fixed from the floorplan
# on, so the place stage's spare report describes them.
SPARES_PICTURE   ?= doc/spares.png

spares-picture: metal-final
	$(KLAYOUT_PYTHON) flow/spares_picture.py --def $(METAL_DEF) --report $(SPARE_REPORT) \
	    --lef $(SC_LEFS) $(MACRO_LEFS) --out $(SPARES_PICTURE)
