# Cells that layout must not use

# The platform bars every cell whose name holds "xp", which takes out the
# hold buffers HB1xp67 to HB4xp67 with the weak logic cells. Hold repair
# needs them: one delay cell sized to a hop's need replaces a chain of small
# buffers. A pattern cannot leave them out, so the other "xp" cells are
# named one by one from the kit's fast libraries. The rest of the list is
# the platform's.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WEAK_CELLS := $(sort $(shell zcat $(ASAP7_NLDM)/asap7sc7p5t_*_LVT_FF_nldm_*.lib.gz $(ASAP7_NLDM)/asap7sc7p5t_*_SLVT_FF_nldm_*.lib.gz \
  | sed -n 's/^ *cell (\([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_S*L) .*/\1/p' | grep -v '^HB'))
ifeq ($(WEAK_CELLS),)
$(error No weak cells found in $(ASAP7_NLDM))
endif
LAYOUT_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDF* ICG*
