# ============================================================================
# clock_picture.mk    picture of the clk tree with its arrivals
# ============================================================================

.PHONY: clock-picture

# The database and parasitics are check-clock's CLOCK_DB and CLOCK_SPEF, and
# CLOCK_SPEF= estimates the parasitics from the placement. The colours span
# the clock cells' arrivals, and CLOCK_SCALE_FROM (ps) starts them later to
# spread the leaf levels over more of the scale.
CLOCK_PICTURE    ?= $(FLOW_OUT)/final/clock.png
CLOCK_SCALE_FROM ?= 250
CLOCK_DUMP       := $(basename $(CLOCK_PICTURE)).txt

clock-picture: $(CLOCK_DB)
	@mkdir -p $(dir $(CLOCK_PICTURE))
	rm -f $(CLOCK_PICTURE) $(CLOCK_DUMP)
	$(call logged,$(basename $(CLOCK_PICTURE)).log,CLOCK_PICTURE_DB=$(CLOCK_DB) CLOCK_PICTURE_SPEF=$(CLOCK_SPEF) \
	  CLOCK_PICTURE_DUMP=$(CLOCK_DUMP) $(OPENROAD) flow/clock_picture.tcl)
	$(PYTHON_EXE) flow/clock_picture.py $(CLOCK_DUMP) $(CLOCK_PICTURE) \
	  $(if $(CLOCK_SCALE_FROM),--scale-from $(CLOCK_SCALE_FROM))
